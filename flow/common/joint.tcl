# Slice and allocator joint

source [file join [file dirname [info script]] geometry.tcl]

namespace eval joint {
  # Widths of the slice's north ports. The allocator packs port P of slice s
  # as P[w*s+w-1 : w*s].
  variable widths {
    pop 8 home_credit 8 occupancy 56
    grant_wake 1 grant_valid 1 grant_queue 3 grant_thief 5
    result_valid 1 result_hit 1 result_count 3 steal_room 1 busy 1
    lane_valid 1 lane_stolen 1 lane_core 5 lane_data 64
  }

  # Joint pins lie on M3, which carries no power in either level, and keep
  # clear of the corners by this much.
  variable layer M3
  variable margin 1.0
}

# Slice north bits, west to east: each queue's pop, credit and occupancy
# together, then grant and result, then the lane.
proc joint::north_bits {} {
  set bits {}
  for {set q 0} {$q < 8} {incr q} {
    lappend bits "pop\[$q\]" "home_credit\[$q\]"
    for {set b 0} {$b < 7} {incr b} {
      lappend bits "occupancy\[[expr {7 * $q + $b}]\]"
    }
  }
  lappend bits grant_wake grant_valid
  foreach port {grant_queue grant_thief} {
    for {set b 0} {$b < [dict get $joint::widths $port]} {incr b} {
      lappend bits "$port\[$b\]"
    }
  }
  lappend bits result_valid result_hit
  foreach b {0 1 2} {
    lappend bits "result_count\[$b\]"
  }
  lappend bits steal_room busy lane_valid lane_stolen
  foreach b {0 1 2 3 4} {
    lappend bits "lane_core\[$b\]"
  }
  for {set b 0} {$b < 64} {incr b} {
    lappend bits "lane_data\[$b\]"
  }
  return $bits
}

# Name of the allocator port bit that meets slice bit $bit of slice $s.
proc joint::alloc_bit {bit s} {
  if {[regexp {^(\w+)\[(\d+)\]$} $bit -> port index]} {
    set width [dict get $joint::widths $port]
    return "$port\[[expr {$width * $s + $index}]\]"
  }
  return "$bit\[$s\]"
}

# Centre x of the first track of $layer at or east of $x. Partition origins
# lie on the track pitch, so a track of one level is a track of the others.
proc joint::on_track {layer x} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  lassign [lrange [$grid getGridX] 0 1] first second
  set offset [ord::dbu_to_microns $first]
  set pitch [ord::dbu_to_microns [expr {$second - $first}]]
  set k [expr {ceil(($x - $offset) / $pitch - 1e-6)}]
  return [expr {$offset + $k * $pitch}]
}

# Slice edge pins as {bit x} pairs in slice coordinates, spread evenly east
# of the SRAM column.
proc joint::spread {bits} {
  variable margin
  variable layer
  set west [expr {$geometry::ram_column + $margin}]
  set span [expr {$geometry::slice_width - $margin - $west}]
  set pitch [expr {$span / ([llength $bits] - 1)}]
  set pins {}
  set i 0
  foreach bit $bits {
    lappend pins $bit [on_track $layer [expr {$west + $i * $pitch}]]
    incr i
  }
  return $pins
}

proc joint::north_pins {} {
  return [spread [north_bits]]
}
