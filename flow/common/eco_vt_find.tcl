# Threshold swap ECO: choice and check

# Time the exported layout as sign-off does, one corner and one mode a
# session. The layout stage lists the views that it read, so that a top
# finds its partitions' views here as well.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set step $::env(ECO_VT_STEP)
set figures_file $::env(ECO_VT_FIGURES)
set ends_file [file join [file dirname $figures_file] eco_vt_ends_${corner}_$mode.txt]
set setup_keep [expr {[info exists ::env(ECO_VT_SETUP_KEEP)] ? $::env(ECO_VT_SETUP_KEEP) : 15.0}]
set hold_keep [expr {[info exists ::env(ECO_VT_HOLD_KEEP)] ? $::env(ECO_VT_HOLD_KEEP) : 15.0}]

# At the check, an end may lose this much, in ps, without counting as
# worse. The higher-Vt twins have slightly smaller input pins, which speeds
# their drivers: a flop whose loads were swapped launched 0.4 ps earlier at
# the fast corner, and a scan-in end 11 ps above its hold limit lost 0.5 ps.
set tolerances {max 0.1 min 1.0}

source $::env(ECO_VT_VIEWS)
suppress_message STA 1212
foreach lib [dict get $eco_views $corner] {
  read_liberty $lib
}
foreach lef [dict get $eco_views lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Give the worst slack of a cell's pins, setup (max) or hold (min), in ps.
proc cell_slack {inst which} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$which]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Give every end under the margin with its slack, setup (max) or hold
# (min), in ps. The paths are searched again each time, because the
# timer's kept worst slack was seen to go stale after many cell swaps,
# hundreds of ps below the true figure.
proc ends_under {which keep} {
  set ends {}
  foreach path [find_timing_paths -path_delay $which -group_path_count 1000000 -endpoint_path_count 1 -slack_max $keep] {
    set name [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

proc worst_slack {which} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $which -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# Give each end that lost more than the tolerance against its floor, with
# its slack and floor. The floor is the margin, or the slack that the end
# had before the swaps where that was less.
proc ends_below {which keep before tolerance} {
  set below {}
  dict for {name slack} [ends_under $which $keep] {
    set floor $keep
    if {[dict exists $before $name]} {
      set floor [expr {min($keep, [dict get $before $name])}]
    }
    if {$slack < $floor - $tolerance} {
      dict set below $name [list $slack $floor]
    }
  }
  return $below
}

proc largest_loss {ends} {
  set loss 0.0
  dict for {name slacks} $ends {
    lassign $slacks slack floor
    set loss [expr {max($loss, $floor - $slack)}]
  }
  return $loss
}

# Record the worst slacks and the slew and load misses of this layout. The
# layout before the swaps also keeps the list of its ends under the margins.
proc record_figures {tag} {
  global corner mode figures_file ends_file setup_keep hold_keep
  set figures [list \
    setup [format %.1f [worst_slack max]] \
    hold [format %.1f [worst_slack min]] \
    slew [sta::max_slew_violation_count] \
    load [sta::max_capacitance_violation_count]]
  set out [open $figures_file a]
  puts $out [list $tag $corner $mode {*}$figures]
  close $out
  puts [format "eco vt: %s layout at %s, %s mode: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    $tag $corner $mode {*}[dict values $figures]]
  if {$tag eq "before"} {
    set out [open $ends_file w]
    puts $out [list max [ends_under max $setup_keep]]
    puts $out [list min [ends_under min $hold_keep]]
    close $out
  }
  return $figures
}

proc read_ends {which} {
  global ends_file corner mode
  if {![file exists $ends_file]} {
    utl::error FLW 962 "no figures of the layout before the swap at $corner in $mode mode"
  }
  set in [open $ends_file]
  set ends [read $in]
  close $in
  return [dict get $ends $which]
}

# Give the flavour and the next higher twin of every library cell that may
# change: LVT or SLVT, with both higher twins in the libraries, and not
# driving a clock net.
proc swap_candidates {} {
  set twins {}
  foreach lib_cell [get_lib_cells */*] {
    dict set twins [get_name $lib_cell] 1
  }
  set found {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![dict exists $twins $master] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      continue
    }
    set next [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
    if {![dict exists $twins $next] || ![dict exists $twins ${stem}R]} {
      continue
    }
    set clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend found [list $inst $flavour $next]
    }
  }
  return $found
}

proc swap_to {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

proc candidate_leakage {candidates} {
  set scene [lindex [sta::scenes] 0]
  set sum 0.0
  foreach candidate $candidates {
    set sum [expr {$sum + [lindex [sta::instance_power [lindex $candidate 0] $scene] 2]}]
  }
  return [expr {1e6 * $sum}]
}

switch -- $step {
  figures {
    record_figures before
  }

  hold {
    # List the flops of a lower Vt whose hold at this corner keeps less
    # than the margin. A higher-Vt flop asks up to about 14 ps more hold
    # at the fast corner, so these stay as they are. Paths into them only
    # get slower, which helps hold.
    record_figures before
    set registers {}
    foreach inst [all_registers -cells] {
      dict set registers [get_full_name $inst] 1
    }
    set out [open $::env(ECO_VT_KEEP) a]
    set count 0
    foreach candidate [swap_candidates] {
      set inst [lindex $candidate 0]
      if {![dict exists $registers [get_full_name $inst]]} {
        continue
      }
      set slack [cell_slack $inst min]
      if {$slack < $hold_keep} {
        puts $out "[get_full_name $inst] $mode [format %.1f $slack]"
        incr count
      }
    }
    close $out
    puts "eco vt: $count flops under $hold_keep ps of hold in $mode mode at $corner stay as they are"
  }

  select {
    record_figures before

    # Choose against a picosecond more than the margin, because the layout
    # is extracted again after the swaps, and a port path at the margin
    # read 0.23 ps less on the new extraction.
    set choice_keep [expr {$setup_keep + 1.0}]
    set setup_before [ends_under max $choice_keep]

    set kept {}
    if {[file exists $::env(ECO_VT_KEEP)]} {
      set in [open $::env(ECO_VT_KEEP)]
      foreach line [split [read $in] \n] {
        if {[llength $line]} {
          dict set kept [lindex $line 0] 1
        }
      }
      close $in
    }
    set candidates {}
    set held 0
    foreach candidate [swap_candidates] {
      if {[dict exists $kept [get_full_name [lindex $candidate 0]]]} {
        incr held
      } else {
        lappend candidates $candidate
      }
    }
    puts "eco vt: [llength $candidates] cells may change, $held flops held for hold"
    set leakage_before [candidate_leakage $candidates]

    # Swap each pass's cells in batches, the most slack first. After a
    # batch every swapped cell must keep the margin on each of its pins,
    # and each that does not goes back. The whole batch goes back if an end
    # elsewhere falls below its floor, which a slower slew on a shared net
    # can do. What went back is tried again in smaller batches, down to one
    # cell at a time, since a path can often take some of the cells that
    # were swapped on it together.
    #
    # Cells that no path of this mode passes through stay as they are,
    # such as the scan enable's buffers, which sign-off's modes hold
    # constant while the layout's own constraints time them.
    set swapped {}
    foreach {from to} {SL L L R} {
      set pool {}
      set untimed 0
      foreach candidate $candidates {
        lassign $candidate inst flavour next
        set name [get_full_name $inst]
        if {$from eq "L" && [dict exists $swapped $name]} {
          set next [string replace [dict get $swapped $name] end end R]
        } elseif {$flavour ne $from} {
          continue
        }
        set slack [cell_slack $inst max]
        if {$slack > 1e29} {
          incr untimed
        } elseif {$slack >= $choice_keep + 1.0} {
          lappend pool [list $inst $next $slack]
        }
      }
      set pool [lsort -real -decreasing -index 2 $pool]
      puts "eco vt: $from to $to, [llength $pool] cells with more than $choice_keep ps of setup slack, $untimed on no timed path"

      foreach size {2000 200 20 1} {
        set retry {}
        set undone 0
        for {set first 0} {$first < [llength $pool]} {incr first $size} {
          set batch [lrange $pool $first [expr {$first + $size - 1}]]
          set olds {}
          foreach entry $batch {
            lassign $entry inst next
            lappend olds [get_property $inst ref_name]
            swap_to $inst $next
          }
          set kept_batch {}
          foreach entry $batch old $olds {
            set inst [lindex $entry 0]
            if {[cell_slack $inst max] < $choice_keep} {
              swap_to $inst $old
              lappend retry $entry
            } else {
              lappend kept_batch $entry $old
            }
          }
          if {[llength $kept_batch] && [dict size [ends_below max $choice_keep $setup_before 0.0]]} {
            foreach {entry old} $kept_batch {
              swap_to [lindex $entry 0] $old
              lappend retry $entry
            }
            incr undone
            continue
          }
          foreach {entry old} $kept_batch {
            lassign $entry inst next
            dict set swapped [get_full_name $inst] $next
          }
        }
        puts [format "eco vt: batches of %d, %d undone whole, %d cells swapped so far, %d to try again" \
          $size $undone [dict size $swapped] [llength $retry]]
        set pool $retry
      }
    }

    set after [record_figures chosen]
    puts [format "eco vt: these cells leak %.1f uW at %s, %.1f uW before" [candidate_leakage $candidates] $corner $leakage_before]
    if {[dict size [ends_below max $choice_keep $setup_before 0.0]]} {
      utl::error FLW 961 "an end fell below its setup floor after the swaps"
    }

    # Write each cell's new master.
    set out [open $::env(ECO_VT_LIST) w]
    foreach inst [get_cells -hierarchical *] {
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} {
        puts $out "$name [dict get $swapped $name]"
      }
    }
    close $out
    puts "eco vt: [dict size $swapped] cells to swap, listed in $::env(ECO_VT_LIST)"
  }

  check {
    # Hold every end of the swapped layout to its floor: the margin, or
    # its slack before the swaps where that was less, at setup and hold.
    # No slew or load miss may be new.
    set after [record_figures after]
    set before {}
    set in [open $figures_file]
    foreach line [split [read $in] \n] {
      if {[lrange $line 0 2] eq [list before $corner $mode]} {
        set before [lrange $line 3 end]
      }
    }
    close $in
    if {![llength $before]} {
      utl::error FLW 963 "no figures of the layout before the swap at $corner in $mode mode"
    }
    set failures 0
    foreach {which figure keep} [list max setup $setup_keep min hold $hold_keep] {
      set before_ends [read_ends $which]
      puts [format "eco vt: an end under the %s margin lost at most %.2f ps at %s in %s mode" \
        $figure [largest_loss [ends_below $which $keep $before_ends 0.0]] $corner $mode]
      set below [ends_below $which $keep $before_ends [dict get $tolerances $which]]
      dict for {name slacks} $below {
        lassign $slacks slack floor
        if {$failures < 20} {
          puts [format "FAIL: %s of %s at %s in %s mode is %.1f ps, under its floor of %.1f ps" \
            $figure $name $corner $mode $slack $floor]
        }
        incr failures
      }
    }
    foreach figure {slew load} {
      if {[dict get $after $figure] > [dict get $before $figure]} {
        puts "FAIL: [dict get $after $figure] $figure misses at $corner in $mode mode, [dict get $before $figure] before"
        incr failures
      }
    }
    if {$failures} {
      utl::error FLW 964 "the swapped layout fails $failures checks at $corner in $mode mode"
    }
    puts "eco vt: every end of the swapped layout keeps its floor at $corner in $mode mode"
  }

  default {
    utl::error FLW 965 "unknown step $step"
  }
}
