# Partition clock balance

# The tree builder times each partition's clock pin by one insertion delay
# from its view, which left the slices' registers up to 44 ps ahead of the
# allocator's, against the 30 ps that the partition budgets allow between
# the two. Delay each slice's pin with buffers toward its aim, which is
# set by the mean of the allocator's registers: the pin's arrival plus the
# mean latency of its registers that is written beside the view. Then size
# the slices' branch gates and the buffer that drives the allocator's pin
# for the last few picoseconds.
set block [ord::get_db_block]

source $::env(FLOW_DIR)/rxq/clock_views.tcl

# Time the clock wires from a global route, since the placement estimate
# reads the long clock wires to the allocator about 30 ps slow and those to
# the slices about 13 ps slow. The routing stage routes every net again.
global_route -congestion_iterations 5
estimate_parasitics -global_routing
set allocator [register_middle u_alloc]
utl::info FLW 974 "allocator registers at [format %.1f $allocator] ps (slow corner, middle of early and late)"

# Put each delay buffer just south of the partition's clock pin and let the
# later legalisation find it a site. One buffer gives 15 to 30 ps here. The
# routed layout is timed again after detailed routing.
set db [ord::get_db]
set ::delay_cells [lmap name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {$db findMaster ${name}_ASAP7_75t_L}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxq_slice"} {
    lappend slices [$inst getName]
  }
}

# Delay a partition's clock pin toward the aim that the command gives.
proc add_delay_buffers {inst aim} {
  set block [ord::get_db_block]
  set pin $inst/clk
  set iterm [[$block findInst $inst] findITerm clk]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
  set middle [register_middle $inst]
  set start $middle
  set buffers 0
  while {[{*}$aim] - $middle > 0 && $buffers < 4} {
    set input [$iterm getNet]
    global_route -start_incremental
    insert_buffer -buffer_cell [[lindex $::delay_cells 0] getName] -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay_net
    set output [$iterm getNet]
    foreach other [$output getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    global_route -end_incremental

    # Size the buffer to land nearest the aim, and take it out again where
    # the pin stands nearer without it. The branch sizing after trims the
    # few picoseconds that are left on either side.
    set target [{*}$aim]
    set best ""
    foreach master $::delay_cells {
      $buffer swapMaster $master
      estimate_parasitics -global_routing
      set value [register_middle $inst]
      if {$best eq "" || abs($value - $target) < abs([lindex $best 1] - $target)} {
        set best [list $master $value]
      }
    }
    if {abs([lindex $best 1] - $target) >= abs($middle - $target)} {
      global_route -start_incremental
      [$buffer findITerm A] disconnect
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      global_route -end_incremental
      estimate_parasitics -global_routing
      break
    }
    $buffer swapMaster [lindex $best 0]
    $buffer setDoNotTouch 1
    incr buffers
    estimate_parasitics -global_routing
    set middle [register_middle $inst]
  }
  utl::info FLW 975 "$inst registers from [format %.1f $start] to [format %.1f $middle] ps with $buffers delay buffers, [format %+.1f [expr {$middle - [{*}$aim]}]] ps from the aim"
}

# Bring the allocator to its aim first, when it has one, then each slice
# to the allocator.
set top [expr {$::alloc_allowance eq "" ? "" : [top_register_middle]}]
if {$top ne ""} {
  utl::info FLW 984 "top registers at [format %.1f $top] ps, allocator aimed [format %+.1f $::alloc_allowance] ps from them"
  add_delay_buffers u_alloc [list alloc_aim $top]
  set allocator [register_middle u_alloc]
}
foreach inst [lsort $slices] {
  add_delay_buffers $inst [list slice_aim $inst $allocator]
}

# Size the branch gates and the allocator's driver, timed on the global
# route.
set ::clock_wires global
set allocator [balance_partitions [lsort $slices] $top]

source $::env(FLOW_DIR)/common/clock_repair.tcl
