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

# Read each partition's slow view once, by the cell that it describes.
set ::partition_views {}
foreach file $::env(PARTITION_SLOW_VIEWS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
  dict set ::partition_views $cell $text
}

# Flat timing across the levels finds a slice's registers about 5 ps
# earlier behind its pin than the mean latency of its view says, and the
# allocator's where its view has them, so the slices are aimed that much
# after the allocator. It also reads each delay buffer at a slice's pin
# about 6 ps slower than the layout's timer does.
set ::slice_allowance 5.0
set ::delay_buffer_allowance 6.0

# Aim for a slice's registers, from the allocator's.
proc slice_aim {slice allocator} {
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${slice}_clock_delay* [$inst getName]]} {
      incr buffers
    }
  }
  return [expr {$allocator + $::slice_allowance - $buffers * $::delay_buffer_allowance}]
}

# Registers' middle arrival behind a partition's clock pin.
proc register_middle {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set pin $name/clk
  return [expr {[slow_arrival $pin] + [view_latency [dict get $::partition_views [$master getName]] [pin_slew $pin]]}]
}
