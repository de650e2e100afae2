# Output registers at their pins

# Every partition output leaves a register, and the port budgets leave the
# driving side 406 ps, so a register placed near its fan-in, far from its
# pin, spends that budget on wire and leaves nothing for the hold pads that
# the 55 ps hold margin needs. Move each output's register, with the
# inverter or buffers between it and the pin, onto the core's edge next to
# its pin; the detailed placer legalises them.
# PORT_REGISTERS names the outputs so moved, as globs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set named 0
  foreach pattern $::env(PORT_REGISTERS) {
    if {[string match $pattern [string map {\\ ""} [$bterm getName]]]} {
      set named 1
    }
  }
  if {!$named} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]

  # Follow the net back through single-input cells to a register.
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    lappend chain $driver
    if {[string match SDFH* $master]} {
      break
    }
    if {![string match INV* $master] && ![string match BUF* $master]} {
      set chain {}
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain] || ![string match SDFH* [[[lindex $chain end] getMaster] getName]]} {
    continue
  }
  foreach inst $chain {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 951 "$moved output registers moved to their pins"
