# Clock tree preparation

set block [ord::get_db_block]

# Build the tree of LVT buffers.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Move the root gate, the clock gate that the clock port drives, onto the
# first row beside the port and fix it there, so that the partition's whole
# gated tree hangs below its entry and the top sees one short clock pin.
if {[info exists ::env(ROOT_GATE_PORT)]} {
  set port [$block findBTerm $::env(ROOT_GATE_PORT)]
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_y [[$block getCoreArea] yMin]
  set root_gates {}
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_y
      lappend root_gates $inst
    }
  }
  if {[llength $root_gates] != 1} {
    utl::error FLW 931 "expected one root gate on $::env(ROOT_GATE_PORT), found [llength $root_gates]"
  }
  detailed_placement
  foreach inst $root_gates {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    utl::info FLW 932 "root gate [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}

# Take the SRAMs' clock pins off their nets while the tree is built. The
# tree builder would give them a macro tree of their own, clocked well
# ahead of the registers; clock_repair.tcl hangs them on the register tree.
set ::macro_clock_pins {}
if {[info exists ::env(CLOCK_LEAF_MACROS)]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CLOCK_LEAF_MACROS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      # A clock pin shares its net with register clock pins.
      set clocked 0
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq "CLK" && [string match *DF* [[[$other getInst] getMaster] getName]]} {
          set clocked 1
          break
        }
      }
      if {$clocked} {
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 933 "[llength $::macro_clock_pins] SRAM clock pins held off the tree"
}
