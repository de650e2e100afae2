# Slice clock delays on the routed layout

source $::env(FLOW_DIR)/rxq/clock_views.tcl

# The global route, on which the slices' clock delays were set, reads the
# slices' clock wires 5 to 25 ps slower against the allocator's than the
# routed wires turn out. The final trim can make up about 15 ps. Time the
# routed wires, and where a slice's registers still fall more than 20 ps
# short of the aim, put one more delay buffer at its pin, legalise it and
# route what changed.
set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxq_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]

for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set allocator [register_middle u_alloc]
  set short {}
  foreach slice $slices {
    set gap [expr {[slice_aim $slice $allocator] - [register_middle $slice]}]
    utl::info FLW 981 "round $round: $slice registers [format %.1f $gap] ps short of the aim"
    if {$gap > 20.0} {
      lappend short $slice
    }
  }
  if {![llength $short]} {
    break
  }

  # Note every cell's place, to find the ones that legalisation moves.
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set touched {}
  global_route -start_incremental
  foreach slice $short {
    set iterm [[$block findInst $slice] findITerm clk]
    lappend touched [$iterm getNet]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $slice/clk] -location [list $x $y] \
      -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay_net
    lappend touched [$iterm getNet]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        [$other getInst] setDoNotTouch 1
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  global_route -end_incremental

  # Take the wires off every net that lost or moved a pin, and route again.
  set nets 0
  foreach net [lsort -unique $touched] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
  utl::info FLW 982 "round $round: delay buffers at [join $short {, }], $nets nets routed again"
  detailed_route {*}$::all_args
}

# Size the branch gates and the allocator's driver again against the routed
# wires, which put the slices up to 7 ps from where the global route had
# them, then legalise the cells that changed and route their nets again.
# First put every clock cell that repair left in RVT or SLVT into LVT.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
clock_tree_to_lvt
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set ::clock_wires extracted
global_route -start_incremental
balance_partitions $slices
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
global_route -end_incremental
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "clock branches sized on the routed wires, [llength $touched] nets routed again"
detailed_route {*}$::all_args
