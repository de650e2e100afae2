# Hold ECO: ends short of hold

# Time the routed layout as sign-off does, one corner a session: at the fast
# corner list every end under the aim with its hold slack, and at the slow
# corner add each listed end's setup slack.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ECO_CORNER)
set list_file $::env(ECO_LIST)

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Aim a few picoseconds past zero, for the difference between this
# extraction and sign-off's.
set hold_aim 6.0

if {$corner eq "FF"} {
  set out [open $list_file w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_aim] {
    set pin [$path pin]
    set kind [expr {[$pin is_top_level_port] ? "port" : "pin"}]
    puts $out "[get_full_name $pin] $kind [format %.1f [sta::time_sta_ui [$path slack]]]"
    incr count
  }
  close $out
  puts "eco hold: $count ends under $hold_aim ps of hold slack at $corner"
} else {
  set in [open $list_file]
  set ends [split [string trim [read $in]] "\n"]
  close $in
  set out [open $list_file w]
  foreach entry $ends {
    lassign $entry name kind slack
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    puts $out "$name $kind $slack [format %.1f [get_property $object slack_max]]"
  }
  close $out
  puts "eco hold: setup slack at $corner added for [llength $ends] ends"
}
