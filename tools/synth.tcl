# Synthesis of one level

set level [lindex $argv 0]
set out [lindex $argv 1]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# slow corner, three thresholds, SRAM last for its units
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Time the top against the partitions' slow views where they are given, else
# against plain black boxes.
if {[info exists ::env(SYNTH_VIEWS)]} {
  foreach view $::env(SYNTH_VIEWS) {
    read_liberty $view
  }
}

# Bar the flops that have no scan twin, and the scan flops themselves, which
# the layout flow swaps in after the floorplan.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN*_* DFFASRHQN*_* SDFH*_* SDFL*_*}

# technology and cells, for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [concat [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] $platform/lef/fakeregfile_128x64.lef]

# Price the leakiest threshold well above the stock figure, so that SLVT is
# taken only where a path needs it.
set_layout_estimate -figures {leak_price 0.3}

# Keep every register under its source name, in its own polarity, so that
# the netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, package first
set sources [lsort [glob rtl/rxq*.sv]]
set sources [concat rtl/rxq_pkg.sv [lsearch -all -inline -not -exact $sources rtl/rxq_pkg.sv]]
if {$level eq "rxq"} {
  read_rtl -top rxq -blackbox rxq_slice -blackbox rxq_alloc $sources
} else {
  read_rtl -top $level $sources
}

# constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -stages $out/stages
write_netlist $out/netlist.v

# reports
report_results
report_checks -path_count 10 -group_path_count 10
report_cell_usage
