# Spare cells

# The settings come from the level's spare plan. The flow sources this file
# at the global level, since the procedures below read its variables.
set sp_block [ord::get_db_block]
set db [ord::get_db]
set sp_dbu [$sp_block getDbUnitsPerMicron]
set core [$sp_block getCoreArea]

proc spare_um {value} {
  return [expr {double($value) / $::sp_dbu}]
}

proc spare_dbu {value} {
  return [expr {int(round($value * $::sp_dbu))}]
}

# Island mix, in the order of its cells
set mix {}
set mix_file [open $::env(FLOW_DIR)/common/spare_mix.csv]
while {[gets $mix_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match kind,* $line]} {
    continue
  }
  lassign [split $line ,] kind cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "spare cell $cell is in no library"
  }
  lappend mix [list $kind $master $count]
}
close $mix_file
set tie_entries [lsearch -all -inline -index 0 $mix tie]
if {[llength $tie_entries] != 1 || [lindex $tie_entries 0 2] != 1} {
  utl::error FLW 1002 "the spare mix needs one tie cell an island"
}

# Rows in um, with their orientation and site width
set sp_rows {}
foreach row [$sp_block getRows] {
  set box [$row getBBox]
  lappend sp_rows [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]] \
    [$row getOrient] [spare_um [[$row getSite] getWidth]]]
}
set sp_row_height [expr {[lindex $sp_rows 0 3] - [lindex $sp_rows 0 1]}]
set sp_rows_at [dict create]
foreach row $sp_rows {
  dict lappend sp_rows_at [format %.3f [lindex $row 1]] $row
}

# Find the row that holds x0 to x1 with its bottom edge at y.
proc spare_row_at {x0 x1 y} {
  set key [format %.3f $y]
  if {![dict exists $::sp_rows_at $key]} {
    return {}
  }
  foreach row [dict get $::sp_rows_at $key] {
    lassign $row rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 - 1e-6 && $x1 <= $rx1 + 1e-6} {
      return $row
    }
  }
  return {}
}

# Split the island into two rows of about half its width each.
set island_cells {}
set total_width 0.0
foreach entry $mix {
  lassign $entry kind master count
  for {set k 0} {$k < $count} {incr k} {
    set width [spare_um [$master getWidth]]
    lappend island_cells [list $kind $master $k $width]
    set total_width [expr {$total_width + $width}]
  }
}
set first_row {}
set second_row {}
set width_a 0.0
set width_b 0.0
foreach entry $island_cells {
  if {$width_a + [lindex $entry 3] <= $total_width / 2 + 0.7 && [llength $second_row] == 0} {
    lappend first_row $entry
    set width_a [expr {$width_a + [lindex $entry 3]}]
  } else {
    lappend second_row $entry
    set width_b [expr {$width_b + [lindex $entry 3]}]
  }
}
set sp_island_width [expr {max($width_a, $width_b)}]

# Keep-out boxes in um
set sp_keepout {}
proc spare_grow {box margin} {
  lassign $box x0 y0 x1 y1
  lassign $margin mx my
  if {$my eq ""} {
    set my $mx
  }
  return [list [expr {$x0 - $mx}] [expr {$y0 - $my}] [expr {$x1 + $mx}] [expr {$y1 + $my}]]
}

# Check that an island centred on x with its first row at y fits in two
# rows, clear of the keep-outs and of the other islands.
proc spare_fits {x y} {
  set x0 [expr {$x - $::sp_island_width / 2}]
  set x1 [expr {$x + $::sp_island_width / 2}]
  if {![llength [spare_row_at $x0 $x1 $y]] || ![llength [spare_row_at $x0 $x1 [expr {$y + $::sp_row_height}]]]} {
    return 0
  }
  set y1 [expr {$y + 2 * $::sp_row_height}]
  foreach box $::sp_keepout {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  foreach island $::sp_islands {
    lassign $island ix iy
    if {abs($ix - $x) < $::sp_island_width + 0.5 && abs($iy - $y) < 2 * $::sp_row_height + 0.01} {
      return 0
    }
  }
  return 1
}

# Snap y to a row's bottom edge.
proc spare_row_y {y} {
  set core_y0 [spare_um [[$::sp_block getCoreArea] yMin]]
  return [expr {$core_y0 + round(($y - $core_y0) / $::sp_row_height) * $::sp_row_height}]
}

# Find the nearest place to x, y within radius where an island fits.
proc spare_spot {x y radius} {
  set step 0.5
  for {set ring 0} {$ring * $step <= $radius} {incr ring} {
    set best {}
    set best_distance 0
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr {$x + $dx * $step}]
        set cy [spare_row_y [expr {$y + $dy * $step}]]
        if {[spare_fits $cx $cy]} {
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {![llength $best] || $distance < $best_distance} {
            set best [list $cx $cy]
            set best_distance $distance
          }
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  return {}
}

proc spare_unescape {name} {
  return [string map {\\ ""} $name]
}

set sp_islands {}
set spares {}
set tie_cells {}

proc spare_create {name master x y orient} {
  set inst [odb::dbInst_create $::sp_block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1003 "could not create spare $name"
  }
  $inst setOrient $orient
  $inst setLocation [spare_dbu $x] [spare_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tie the island's inputs and hold its cells and net. A spare flop may be
# dont-touch, since its clock pin is on the tie net and it is no sink of any
# tree.
proc spare_tie {island tie cells} {
  set net [odb::dbNet_create $::sp_block [format spare_%03d_tie_net $island]]
  [$tie findITerm L] connect $net
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $net
      }
    }
  }
  foreach inst [concat $cells [list $tie]] {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}

if {[info exists ::env(SPARE_FROM)] && $::env(SPARE_FROM) ne ""} {
  # Copy the start's spares, cell for cell, to the same places, where the
  # placement's legalisation must leave them.
  set from [open $::env(SPARE_FROM)]
  set by_island [dict create]
  set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
  while {[gets $from line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
      continue
    }
    lassign [split $line ,] name cell x y orient island tie
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 1004 "spare $name of $::env(SPARE_FROM): cell $cell is in no library"
    }
    set x1 [expr {$x + [spare_um [$master getWidth]]}]
    if {$x < [lindex $core_box 0] || $x1 > [lindex $core_box 2] || $y < [lindex $core_box 1] || $y > [lindex $core_box 3]} {
      utl::error FLW 1005 "spare $name of $::env(SPARE_FROM) at $x $y lies outside this core"
    }
    set inst [spare_create $name $master $x $y [dict get {N R0 FS MX S R180 FN MY W R90 FW MXR90 E R270 FE MYR90} $orient]]
    $inst setPlacementStatus FIRM
    dict lappend by_island $island $inst
    if {$name eq $tie} {
      dict set ties $island $inst
    }
  }
  close $from
  dict for {island cells} $by_island {
    if {![dict exists $ties $island]} {
      utl::error FLW 1006 "island $island of $::env(SPARE_FROM) has no tie cell"
    }
    set tie [dict get $ties $island]
    spare_tie [scan $island %d] $tie [lsearch -all -inline -not -exact $cells $tie]
    lappend sp_islands [list 0 0 from]
  }
  utl::info FLW 1007 "spare cells: [dict size $by_island] islands kept from $::env(SPARE_FROM)"
} else {
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/spare_plan.tcl

  # Grow the extent of each entry's ports, or of each instance's pins.
  proc spare_union {boxes} {
    if {![llength $boxes]} {
      return {}
    }
    lassign [lindex $boxes 0] ux0 uy0 ux1 uy1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set ux0 [expr {min($ux0, $x0)}]
      set uy0 [expr {min($uy0, $y0)}]
      set ux1 [expr {max($ux1, $x1)}]
      set uy1 [expr {max($uy1, $y1)}]
    }
    return [list [list $ux0 $uy0 $ux1 $uy1]]
  }
  foreach entry $spare_keepout {
    lassign $entry what pattern margin edge
    set found {}
    switch $what {
      ports {
        foreach bterm [$sp_block getBTerms] {
          if {[string match $pattern [spare_unescape [$bterm getName]]]} {
            set box [$bterm getBBox]
            lappend found [spare_grow [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]] $margin]
          }
        }
        set sp_keepout [concat $sp_keepout [spare_union $found]]
      }
      pins {
        foreach inst [$sp_block getInsts] {
          if {![string match $pattern [spare_unescape [$inst getName]]]} {
            continue
          }
          set ibox [$inst getBBox]
          set found {}
          foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
              continue
            }
            set box [$iterm getBBox]
            set side [expr {$edge eq "any" ? 1 : 0}]
            switch $edge {
              N {set side [expr {[$ibox yMax] - [$box yMax] < $sp_dbu}]}
              S {set side [expr {[$box yMin] - [$ibox yMin] < $sp_dbu}]}
              E {set side [expr {[$ibox xMax] - [$box xMax] < $sp_dbu}]}
              W {set side [expr {[$box xMin] - [$ibox xMin] < $sp_dbu}]}
            }
            if {$side} {
              lappend found [spare_grow [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]] $margin]
            }
          }
          set sp_keepout [concat $sp_keepout [spare_union $found]]
        }
      }
      default {
        utl::error FLW 1008 "spare keep-out kind $what is unknown"
      }
    }
  }

  utl::info FLW 1015 "spare plan: [llength $sp_keepout] keep-out boxes[join [lmap box $sp_keepout {format { (%.1f %.1f %.1f %.1f)} {*}$box}] {}]"

  # Put an island at the middle of each cluster of the control registers.
  set registers {}
  foreach inst [$sp_block getInsts] {
    if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list [spare_unescape [$inst getName]] [spare_um $x] [spare_um $y]]
    }
  }
  set dense_count 0
  foreach entry $spare_dense {
    lassign $entry pattern count exclude
    set points {}
    foreach register $registers {
      if {[string match $pattern [lindex $register 0]] && ($exclude eq "" || ![string match $exclude [lindex $register 0]])} {
        lappend points [lrange $register 1 2]
      }
    }
    if {[llength $points] < $count} {
      utl::error FLW 1009 "spare plan: [llength $points] registers match $pattern, fewer than $count clusters"
    }
    # Cluster by k-means, started from points spread along x.
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
      lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
      set sums [lrepeat $count {0.0 0.0 0}]
      foreach point $points {
        lassign $point px py
        set best 0
        set best_distance -1
        for {set k 0} {$k < $count} {incr k} {
          lassign [lindex $centres $k] cx cy
          set distance [expr {abs($px - $cx) + abs($py - $cy)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
        }
        lassign [lindex $sums $best] sx sy n
        lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$n + 1}]]
      }
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $sums $k] sx sy n
        if {$n > 0} {
          lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
      }
    }
    foreach centre $centres {
      lassign $centre cx cy
      set spot [spare_spot $cx $cy [expr {max([lindex $spare_pitch 0], [lindex $spare_pitch 1])}]]
      if {[llength $spot]} {
        lappend sp_islands [concat $spot [list dense:$pattern]]
        incr dense_count
      } else {
        utl::warn FLW 1010 "spare plan: no room for an island near [format {%.1f %.1f} $cx $cy] ($pattern)"
      }
    }
  }

  # Spread the rest on a grid over the core.
  lassign $spare_pitch pitch_x pitch_y
  set x0 [spare_um [$core xMin]]
  set y0 [spare_um [$core yMin]]
  set x1 [spare_um [$core xMax]]
  set y1 [spare_um [$core yMax]]
  set grid_count 0
  for {set y [expr {$y0 + $pitch_y / 2}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$x0 + $pitch_x / 2}]} {$x < $x1} {set x [expr {$x + $pitch_x}]} {
      set spot [spare_spot $x $y [expr {min($pitch_x, $pitch_y) / 2.0}]]
      if {[llength $spot]} {
        lappend sp_islands [concat $spot [list grid]]
        incr grid_count
      }
    }
  }

  if {[llength $sp_islands] != $spare_islands} {
    utl::error FLW 1011 "spare plan: [llength $sp_islands] islands ($grid_count on the grid, $dense_count near the control logic), the plan gives $spare_islands"
  }

  # Number the islands from the south-west and lay their cells.
  set sp_islands [lsort -command {apply {{a b} {
    set dy [expr {[lindex $a 1] - [lindex $b 1]}]
    if {abs($dy) > 1e-6} { return [expr {$dy < 0 ? -1 : 1}] }
    set dx [expr {[lindex $a 0] - [lindex $b 0]}]
    return [expr {$dx < 0 ? -1 : ($dx > 0 ? 1 : 0)}]
  }}} $sp_islands]
  set record [open $::env(RESULTS_DIR)/spare_islands.txt w]
  puts $record "# island x_um y_um origin (spare_cells.tcl, after global placement)"
  set number 0
  foreach island $sp_islands {
    lassign $island x y origin
    set cells {}
    set kinds {}
    set tie NULL
    foreach {row_entries row_y row_width} [list $first_row $y $width_a $second_row [expr {$y + $sp_row_height}] $width_b] {
      set row [spare_row_at [expr {$x - $sp_island_width / 2}] [expr {$x + $sp_island_width / 2}] $row_y]
      lassign $row rx0 ry0 rx1 ry1 orient site
      set cx [expr {$rx0 + round(($x - $row_width / 2 - $rx0) / $site) * $site}]
      foreach entry $row_entries {
        lassign $entry kind master k width
        if {$kind eq "tie"} {
          set name [format spare_%03d_tie $number]
        } else {
          set name [format spare_%03d_%s_%d $number $kind [llength [lsearch -all -exact $kinds $kind]]]
        }
        set inst [spare_create $name $master $cx $ry0 $orient]
        lappend kinds $kind
        if {$kind eq "tie"} {
          set tie $inst
        } else {
          lappend cells $inst
        }
        set cx [expr {$cx + $width}]
      }
    }
    spare_tie $number $tie $cells
    puts $record [format "%d %.3f %.3f %s" $number $x $y $origin]
    incr number
  }
  close $record
  utl::info FLW 1012 "spare cells: [llength $sp_islands] islands, $grid_count on a grid of [join $spare_pitch { x }] um and $dense_count near the control logic"
}
global_connect

# Report the spares' share of the standard-cell area, which leaves out
# taps, fill, macros and the spares. The spare-cell check judges it on the
# final layout, after repair and the clock tree have added cells.
set spare_area 0.0
set cell_area 0.0
set spare_count 0
foreach inst [$sp_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
utl::info FLW 1013 [format "spare cells: %d cells of %.1f um2, %.2f%% of %.1f um2 of standard cells" $spare_count $spare_area $share $cell_area]
if {$share < 1.5 || $share > 3.0} {
  utl::warn FLW 1014 [format "spare cells take %.2f%% of the standard-cell area before repair and the tree, outside 1.5%% to 3%%" $share]
}
