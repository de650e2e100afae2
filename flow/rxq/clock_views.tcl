# Partition clock latencies

# Value of a one-dimensional Liberty table at x, held at its ends.
proc table_value {indices values x} {
  if {$x <= [lindex $indices 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $indices]} {incr i} {
    set x1 [lindex $indices $i]
    if {$x <= $x1} {
      set x0 [lindex $indices [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Mean rising latency from the clock pin to the registers in a slow view,
# at the given slew on the pin, in ps.
proc view_latency {text slew} {
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 971 "a partition's slow view is not in ps"
  }
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set sum 0.0
  foreach kind {min max} {
    set pattern [string cat {timing_type : } $kind {_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {$start < 0 || ![regexp $pattern $body -> template values]} {
      utl::error FLW 972 "a partition's slow view has no ${kind}_clock_tree_path on clk"
    }
    set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> indices
    set sum [expr {$sum + [table_value [split $indices ,] [split $values ,] $slew]}]
  }
  return [expr {$sum / 2.0}]
}

# Clock arrival at a pin at the slow corner, midway between early and late.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 973 "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin} {
  if {[catch {set slew [get_property [get_pins $pin] slew_max_rise]}] || ![string is double -strict $slew]} {
    return 20.0
  }
  return $slew
}

# Read each partition's slow view once, by the cell that it describes,
# and the mean latency of its registers that is written beside it.
set ::partition_views {}
set ::partition_latencies {}
foreach file $::env(PARTITION_SLOW_VIEWS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
  dict set ::partition_views $cell $text
  set table [file rootname $file].clock
  if {![file exists $table]} {
    utl::warn FLW 997 "no register latency beside $file, so $cell's registers are taken midway between its earliest and latest"
    continue
  }
  set channel [open $table]
  set lines [split [read $channel] \n]
  close $channel
  set slews [lindex [lsearch -inline $lines {slew *}] 1]
  set values [lindex [lsearch -inline $lines {latency *}] 1]
  if {$slews eq "" || [llength [split $slews ,]] != [llength [split $values ,]]} {
    utl::error FLW 998 "$table gives no latency by slew"
  }
  dict set ::partition_latencies $cell [list [split $slews ,] [split $values ,]]
}

# Mean latency of a partition's registers behind its clock pin, at the
# given slew on the pin, in ps.
proc partition_latency {cell slew} {
  if {[dict exists $::partition_latencies $cell]} {
    return [table_value {*}[dict get $::partition_latencies $cell] $slew]
  }
  return [view_latency [dict get $::partition_views $cell] $slew]
}

# Aim each slice's registers against the allocator's (SLICE_CLOCK_AIM, ps
# by slice, from flow/rxq/clock_aim.mk). The registers that talk across the
# joint are not the middle of either tree, and the layout's timer reads the
# partitions' clock pins with errors of its own, so the aims are derived
# from flat timing of the register pairs across the joint of a built
# layout (scripts/clock_aim.py). A delay buffer at a pin gets no allowance
# of its own: release 1.0's flat timing read one about 6 ps slower than
# this timer, but on the release 1.1 base top one read about 2 ps faster,
# and the 6 ps kept slice 0 from taking the buffer that it needed.
set ::slice_allowance {}
foreach {slice aim} $::env(SLICE_CLOCK_AIM) {
  dict set ::slice_allowance $slice $aim
}
set ::delay_buffer_allowance 0.0

# Aim of the allocator's registers against the middle of the top's own
# (ALLOC_CLOCK_AIM, ps), which sets where the partitions stand in the
# top's tree, so that the skew across the hierarchy stays small. Empty
# leaves the allocator where the tree builder put it.
set ::alloc_allowance [expr {[info exists ::env(ALLOC_CLOCK_AIM)] ? [string trim $::env(ALLOC_CLOCK_AIM)] : ""}]

# Delay buffers at a partition's pin.
proc delay_buffers {name} {
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}_clock_delay* [$inst getName]]} {
      incr buffers
    }
  }
  return $buffers
}

# Middle arrival of the top's own clk registers, clock gates, SRAMs and
# partitions left out, as flat timing counts them.
proc top_register_middle {} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set sum [expr {$sum + [slow_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 969 "no register of the top on clk"
  }
  return [expr {$sum / $count}]
}

# Aim for the allocator's registers, from the top's, or empty.
proc alloc_aim {top} {
  if {$::alloc_allowance eq "" || $top eq ""} {
    return ""
  }
  return [expr {$top + $::alloc_allowance - [delay_buffers u_alloc] * $::delay_buffer_allowance}]
}

# Aim for a slice's registers, from the allocator's.
proc slice_aim {slice allocator} {
  if {![dict exists $::slice_allowance $slice]} {
    utl::error FLW 970 "SLICE_CLOCK_AIM gives no aim for $slice"
  }
  set buffers [expr {[delay_buffers $slice] - [delay_buffers u_alloc]}]
  return [expr {$allocator + [dict get $::slice_allowance $slice] - $buffers * $::delay_buffer_allowance}]
}

# Registers' middle arrival behind a partition's clock pin.
proc register_middle {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set pin $name/clk
  return [expr {[slow_arrival $pin] + [partition_latency [$master getName] [pin_slew $pin]]}]
}

# Sizes for the slices' branch gates and for the allocator's driver, all in
# LVT as the tree.
set ::gate_cells [lmap name {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
set ::driver_cells [lmap name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]

# Swap a cell of a partition's clock branch and time the change: from a
# global route on a placed layout, against the extracted wires on a routed
# one.
proc swap_clock_cell {inst master} {
  if {$::clock_wires eq "global"} {
    global_route -start_incremental
    $inst swapMaster $master
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    $inst swapMaster $master
  }
}

# The cell that drives a partition's clock pin alone, if it is of the kind
# given.
proc pin_driver {name pattern} {
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $pattern [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# The cell that drives an instance's input pin alone, if it is of the kind
# given.
proc input_driver {inst pin pattern} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $pattern [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# Size the cell that drives a slice's pin alone, its branch gate or a delay
# buffer, all in LVT, to land nearest the aim. With joint set, a delay
# buffer is sized together with the branch gate that drives it, since one
# buffer's sizes lie 3 to 5 ps apart and can leave a slice up to 8 ps from
# its aim.
proc size_branch_gate {slice allocator {joint 0}} {
  set gate [pin_driver $slice ICG*]
  set cells $::gate_cells
  set upstream ""
  if {$gate eq ""} {
    set gate [pin_driver $slice BUF*]
    set cells $::driver_cells
    if {$gate ne "" && $joint} {
      set upstream [input_driver $gate A ICG*]
    }
  }
  if {$gate eq ""} {
    return [register_middle $slice]
  }
  $gate setDoNotTouch 0
  set upstream_cells {{}}
  if {$upstream ne ""} {
    $upstream setDoNotTouch 0
    set upstream_cells $::gate_cells
  }
  set target [slice_aim $slice $allocator]
  set best ""
  foreach upstream_master $upstream_cells {
    if {$upstream ne ""} {
      swap_clock_cell $upstream $upstream_master
    }
    foreach master $cells {
      swap_clock_cell $gate $master
      set value [register_middle $slice]
      if {$best eq "" || abs($value - $target) < abs([lindex $best 2] - $target)} {
        set best [list $upstream_master $master $value]
      }
    }
  }
  if {$upstream ne ""} {
    swap_clock_cell $upstream [lindex $best 0]
    $upstream setDoNotTouch 1
  }
  swap_clock_cell $gate [lindex $best 1]
  $gate setDoNotTouch 1
  return [register_middle $slice]
}

# Size the slices' branch gates, which reach only a few picoseconds, for
# each size of the buffer that drives the allocator's pin, since the tree
# leaves the slices up to 10 ps apart, and keep the driver that leaves the
# worst slice, and the allocator when it has an aim, nearest the aim.
# Return the allocator's registers.
proc balance_partitions {slices {top ""}} {
  set driver [pin_driver u_alloc BUF*]
  set masters [expr {$driver eq "" ? {{}} : $::driver_cells}]
  set best ""
  foreach master $masters {
    if {$driver ne ""} {
      $driver setDoNotTouch 0
      swap_clock_cell $driver $master
    }
    set allocator [register_middle u_alloc]
    set aim [alloc_aim $top]
    set worst [expr {$aim eq "" ? 0.0 : abs($allocator - $aim)}]
    foreach slice $slices {
      set worst [expr {max($worst, abs([size_branch_gate $slice $allocator] - [slice_aim $slice $allocator]))}]
    }
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $master $worst]
    }
  }
  if {$driver ne ""} {
    swap_clock_cell $driver [lindex $best 0]
    $driver setDoNotTouch 1
    utl::info FLW 980 "allocator's pin driven by [[$driver getMaster] getName]"
  }
  set allocator [register_middle u_alloc]
  set aim [alloc_aim $top]
  utl::info FLW 974 "allocator registers at [format %.1f $allocator] ps[expr {$aim eq "" ? "" : ", [format %+.1f [expr {$allocator - $aim}]] ps from the aim"}]"
  foreach slice $slices {
    set middle [size_branch_gate $slice $allocator 1]
    set gate [pin_driver $slice *]
    set name [expr {$gate eq "" ? "a buffer" : [[$gate getMaster] getName]}]
    utl::info FLW 975 "$slice registers at [format %.1f $middle] ps, [format %+.1f [expr {$middle - [slice_aim $slice $allocator]}]] ps from the aim, driven by $name"
  }
  return $allocator
}

# Cells of the top's clock trees: every buffer and clock gate reached from
# the clk and ring_clk pins through buffers and clock gates.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach name {clk ring_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $cells
}

# The plan sets the top's clock trees in LVT. Placement repair may leave a
# clock gate in RVT (it did on the reduced outline: two slices' branch
# gates and three leaf gates), so swap each such cell to its LVT twin,
# which has the same footprint and pins, so that no wire changes.
proc clock_tree_to_lvt {} {
  set swapped {}
  foreach inst [clock_tree_cells] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|SL)$} $name -> stem]} {
      set twin [[ord::get_db] findMaster ${stem}L]
      if {$twin eq "NULL"} {
        utl::error FLW 985 "clock cell [$inst getName] ($name) has no LVT twin"
      }
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch $keep
      lappend swapped "[$inst getName] $name"
    }
  }
  utl::info FLW 984 "clock trees in LVT, [llength $swapped] cells swapped[expr {[llength $swapped] ? ": [join $swapped {, }]" : ""}]"
}

# Report where the partitions' registers stand against the top's and
# against their aims, for the aim derivation (scripts/clock_aim.py).
proc report_clock_offsets {} {
  set top [top_register_middle]
  set allocator [register_middle u_alloc]
  utl::info FLW 977 "top registers at [format %.1f $top] ps, allocator registers at [format %.1f $allocator] ps, [format %+.1f [expr {$allocator - $top}]] ps from the top's, [delay_buffers u_alloc] delay buffers"
  foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {expr {[[$i getMaster] getName] eq "rxq_slice" ? [$i getName] : [continue]}}]] {
    set middle [register_middle $inst]
    utl::info FLW 978 "$inst registers at [format %.1f $middle] ps, [format %+.1f [expr {$middle - [slice_aim $inst $allocator]}]] ps from the aim, [delay_buffers $inst] delay buffers"
  }
}

