# Clock tree hook-up and timing repair

set block [ord::get_db_block]

# Nets of the tree below $net, through its buffers, that drive register
# clock pins, each with its driver.
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[register_leaves $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Hang each SRAM clock pin on the leaf of its own clock net's tree whose
# driver stands nearest to it, so the SRAM is clocked with its registers.
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set leaves [register_leaves $root]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign [[net_driver $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 934 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], driver [ord::dbu_to_microns $best_distance] um away"
}

# Time against the built tree. The port budgets now count from the mean
# clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner, pad the port paths, then repair hold at
# the fast corner and win back the setup that the pads took where long
# paths pass two of them. Where the pads are kept to the ports, thousands
# of ends are left to the hold repair, which then must mend setup and hold
# together so that its buffers never take setup slack.
repair_timing_helper -setup
source $::env(FLOW_DIR)/common/hold_pads.tcl
if {$ports_only} {
  # Free the hold buffers, which the flow's list bars with every *xp* cell,
  # for this repair alone, since each gives three times the delay of a
  # BUFx2, and let it add up to 40 % buffers.
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  repair_timing_helper -max_buffer_percent 40
  set_dont_use $hold_cells
} else {
  repair_timing_helper -hold
  repair_timing_helper -setup -skip_buffer_removal
}
detailed_placement
check_placement

set figures_stage cts
source $::env(FLOW_DIR)/common/stage_figures.tcl
