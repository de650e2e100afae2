# Output delays in the layout flow

# The router's timer takes the reference pin of an output delay for a
# capturing register: it counts the pin's early arrival for setup and its
# late one for hold, less the pessimism of the tree that the pin shares
# with the launching register. Sign-off counts the late arrival for setup
# and the early one for hold, without that credit, as it does for inputs,
# and so reads outputs 20 to 60 ps better. So in the flow each output delay
# that names a reference pin is moved, port by port, by the difference on
# the port's worst path at the corner that binds the check: the slow
# corner for setup, the fast one for hold.
#
# The reference pin stays, so that the delays still follow the tree. The
# router's hold repair keeps a large margin at ports whose delay does not:
# stated against the clock's own port, it put 2,500 hold buffers on the
# top's core_data outputs while its reports showed them 90 ps clear.

# Early and late arrival of a clock's rising edge at a pin, in one scene.
proc clock_edge_times {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Scene and arrival that sign-off counts at a reference pin: the latest
# late arrival for setup, the earliest early one for hold.
proc signoff_reference {clock pin side} {
  set best {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lassign [clock_edge_times $clock $pin $scene] early late
    set time [expr {$side eq "max" ? $late : $early}]
    if {$best eq "" || ($side eq "max" ? $time > [lindex $best 1] : $time < [lindex $best 1])} {
      set best [list $scene $time]
    }
  }
  return $best
}

# Run a script with each set_output_delay that names a reference pin
# moved to the timing that sign-off gives.
proc with_outputs_as_signoff {script} {
  rename ::set_output_delay ::plain_set_output_delay
  proc ::set_output_delay {args} {
    ::plain_set_output_delay {*}$args
    set reference [lsearch -exact $args -reference_pin]
    set clock [lsearch -exact $args -clock]
    if {$reference < 0 || $clock < 0 || "-clock_fall" in $args} {
      return
    }
    set pin [lindex $args [expr {$reference + 1}]]
    set clock_name [lindex $args [expr {$clock + 1}]]
    set objects [lindex $args end]
    set delay [lindex $args end-1]
    set options [lrange $args 0 end-2]
    set sides [lmap side {max min} { if {"-$side" in $options} { set side } else continue }]
    if {![llength $sides]} { set sides {max min} }
    set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]

    # Read each port's worst path at the binding corner and restate its
    # delay, so that the router's reference arrival and pessimism credit
    # give sign-off's arrival.
    foreach side $sides {
      lassign [signoff_reference $clock_name $pin $side] scene target
      foreach end [find_timing_paths -path_delay $side -scene $scene -to $objects \
                     -group_path_count [llength $objects] -endpoint_path_count 1] {
        set used [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end check_crpr]}]]
        ::plain_set_output_delay {*}$options -$side [expr {$delay - ($target - $used)}] [get_property $end endpoint]
      }
    }
  }
  try {
    uplevel 1 $script
  } finally {
    rename ::set_output_delay {}
    rename ::plain_set_output_delay ::set_output_delay
  }
}
