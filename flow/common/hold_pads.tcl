# Hold pads on port paths

# The port budgets ask 55 ps of hold margin at every port, so thousands of
# short port paths miss hold at the fast corner, while the long paths from
# the same ports need their setup slack. The hold repair pads each end on
# its own and runs out of buffers. Pad each failing path instead as near
# its start as the setup slack at every corner covers the pad three times
# over, since a buffer is about three times slower at the slow corner. One
# pad then serves every end behind it, and the hold repair takes the rest.
# The hold buffer gives about 34 ps at the fast corner, three times a
# BUFx2, for 1.4 times its area.
set pad_cell HB4xp67_ASAP7_75t_R
set pad_delay 34.0
set pad_margin [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}]

# HOLD_PADS = ports keeps the pads on the nets of input ports, where they
# stand at the die's edge and cost no other path anything.
set ports_only [expr {[info exists ::env(HOLD_PADS)] && $::env(HOLD_PADS) eq "ports"}]

for {set round 1} {$round <= 8} {incr round} {
  set nets {}
  set loads {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50000 -slack_max [expr {$pad_margin - 2.0}]] {
    set need [expr {$pad_margin - [sta::time_sta_ui [$path slack]]}]
    set count [expr {min(2, int(ceil($need / $pad_delay)))}]
    set room [expr {3.0 * $count * $pad_delay + 10.0}]

    # Walk the data path from its start, a register's output or an input
    # port, a driver and then its load on each net. Pad the first net whose
    # driver has the room, or else the first load that has it, together
    # with the other loads of that net that are picked in the round.
    set points [lreverse [[$path path] pins]]
    set start [lsearch -exact [lmap point $points {get_full_name $point}] [get_full_name [$path startpoint]]]
    if {$start < 0 || ($ports_only && ![llength [get_ports -quiet [get_full_name [lindex $points $start]]]])} {
      continue
    }
    for {set i $start} {$i + 1 < [llength $points]} {incr i 2} {
      set driver [lindex $points $i]
      set load [lindex $points [expr {$i + 1}]]
      set net [get_full_name [get_nets -of_objects $driver]]
      set db_net [[ord::get_db_block] findNet $net]
      if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
        break
      }
      if {[get_property $driver slack_max] >= $room} {
        if {![dict exists $nets $net] || [dict get $nets $net] < $count} {
          dict set nets $net $count
        }
        break
      }
      if {$ports_only} {
        break
      }
      if {[get_property $load direction] eq "input" && [get_property $load slack_max] >= $room} {
        dict set loads [get_full_name [get_nets -of_objects $load]] [get_full_name $load] 1
        break
      }
    }
  }
  if {![dict size $nets] && ![dict size $loads]} {
    break
  }

  # Insert the pads, a chain of up to two on a net a round.
  dict for {net count} $nets {
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $pad_cell -net [get_nets $net] -buffer_name hold_pad -net_name hold_pad_net
    }
  }
  # One pad a round drives the loads that were picked on a net.
  dict for {net pins} $loads {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [dict keys $pins]] -buffer_name hold_pad -net_name hold_pad_net
  }
  utl::info FLW 941 "hold pads, round $round: [dict size $nets] nets, [dict size $loads] load groups"
  estimate_parasitics -placement
}
detailed_placement
