# Placed macros and supplies

set platform $::env(FLOW_HOME)/platforms/asap7
set placed $::env(PLACED_DEF)
puts "checking macros and supplies of $placed"

# technology, cells and SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $placed

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set faults 0

# macros placed, inside the die, on the grid and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "illegal macro $name: not placed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "illegal macro $name: outside the die"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "illegal macro $name: off the manufacturing grid"
    incr faults
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "illegal macro [$first getName]: overlaps [$second getName]"
      incr faults
    }
  }
}
puts "[llength $macros] macros"

# every supply pin on a supply net of its kind
set pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr unconnected] <= 20} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr faults
    }
  }
}
puts "$pins supply pins, $unconnected unconnected"

if {$faults} {
  puts "FAIL: $faults faults in macros and supplies"
  exit 1
}
puts "PASS: macros legal and every supply pin connected"
