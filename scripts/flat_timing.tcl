# Flat timing across the levels

# Take the options from FLAT_TIMING_ARGS, because sta passes no arguments
# on to its script.
set options [expr {[info exists ::env(FLAT_TIMING_ARGS)] ? $::env(FLAT_TIMING_ARGS) : ""}]
set corner ""
set top_netlist ""
set top_spef ""
set slice_netlist ""
set slice_spef ""
set alloc_netlist ""
set alloc_spef ""
set sdc constraints/rxq_func.sdc
set liberty_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set out ""
set unannotated_limit 0.1
set crossing_count 10
while {[llength $options]} {
  set options [lassign $options option value]
  switch -- $option {
    -corner {set corner $value}
    -top_netlist {set top_netlist $value}
    -top_spef {set top_spef $value}
    -slice_netlist {set slice_netlist $value}
    -slice_spef {set slice_spef $value}
    -alloc_netlist {set alloc_netlist $value}
    -alloc_spef {set alloc_spef $value}
    -sdc {set sdc $value}
    -liberty_dir {set liberty_dir $value}
    -out {set out $value}
    -unannotated_limit {set unannotated_limit $value}
    -crossing_count {set crossing_count $value}
    default {
      puts "FAIL: unknown option $option"
      exit 1
    }
  }
}
if {$corner ni {SS FF}} {
  puts "FAIL: -corner must be SS or FF (FLAT_TIMING_ARGS: -corner SS|FF -top_netlist FILE -top_spef FILE -slice_netlist FILE -slice_spef FILE -alloc_netlist FILE -alloc_spef FILE \[-sdc FILE\] \[-out DIR\])"
  exit 1
}
if {$out eq ""} {
  set out build/hierarchy/flat_timing/$corner
}
file mkdir $out

# Check every input before the long reads
set liberty {}
foreach vt {RVT LVT SLVT} {
  lappend liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend liberty $liberty_dir/fakeregfile_128x64.lib
set missing 0
foreach {name file} [list "top netlist" $top_netlist "top SPEF" $top_spef "slice netlist" $slice_netlist \
                       "slice SPEF" $slice_spef "allocator netlist" $alloc_netlist "allocator SPEF" $alloc_spef "SDC" $sdc \
                       "SRAM derate" constraints/queue_ram.sdc] {
  if {$file eq ""} {
    puts "FAIL: no $name given"
    set missing 1
  } elseif {![file readable $file]} {
    puts "FAIL: $name $file not found"
    set missing 1
  }
}
foreach file $liberty {
  if {![file readable $file]} {
    puts "FAIL: Liberty $file not found"
    set missing 1
  }
}
if {$missing} {
  exit 1
}
puts "flat timing at $corner, reports in $out"

if {[catch {

# Drop the warning that the ASAP7 libraries give for every timing group on
# an output pin.
suppress_msg 1212

# cells of one corner
puts "reading [llength $liberty] Liberty files"
foreach file $liberty {
  read_liberty $file
}

# netlists of every level, linked flat
puts "reading $top_netlist, $slice_netlist, $alloc_netlist"
read_verilog $slice_netlist
read_verilog $alloc_netlist
read_verilog $top_netlist
link_design rxq

# find the partitions
set slices [get_cells -filter "ref_name == rxq_slice" *]
set allocators [get_cells -filter "ref_name == rxq_alloc" *]
if {[llength $slices] != 4 || [llength $allocators] != 1} {
  error "expected four rxq_slice and one rxq_alloc in rxq, found [llength $slices] and [llength $allocators]"
}
set partitions [concat $slices $allocators]
puts "partitions: [lsort [lmap partition $partitions {get_full_name $partition}]]"

# parasitics of every level
puts "reading $top_spef"
read_spef $top_spef
foreach slice $slices {
  puts "reading $slice_spef into [get_full_name $slice]"
  read_spef -path [get_full_name $slice] $slice_spef
}
set allocator [get_full_name [lindex $allocators 0]]
puts "reading $alloc_spef into $allocator"
read_spef -path $allocator $alloc_spef

# Read the SDC as sign-off does: its port budgets take the mean arrival of
# the propagated tree, so the tree counts as built and the SDC is read from
# the project folder. Note that in a flat run that mean takes in the
# partitions' registers too.
puts "reading $sdc"
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
source $sdc
set_propagated_clock [all_clocks]

# Apply the SRAM derate of the slice's own constraints, which the top's SDC
# does not carry, because the SRAM has a typical view only.
source constraints/queue_ram.sdc

# Read the top's parasitics again, so that the port loads of the SDC reach
# the reduced models that its arrival query already built.
read_spef $top_spef
set_cmd_units -time ns -capacitance fF

# Label a pin or instance name with its level: a partition instance, or
# the top.
proc level_of {name} {
  foreach partition $::partitions {
    set prefix [get_full_name $partition]/
    if {[string first $prefix $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return rxq
}

# Count the drivers without parasitics. A net that crosses a partition pin
# is annotated up to the pin by one level and from the pin by the other,
# and the timer, which joins no networks across a hierarchical pin, lists
# it as partly unannotated. Such a net is counted apart, and only drivers
# that lack a load of their own level count against the limit.
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
set channel [open $out/unannotated.rpt]
set lines [split [read $channel] \n]
close $channel
set unannotated ""
set partial ""
set section ""
set crossing {}
set own {}
set spares_open 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section bare
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> driver]} {
    # Leave out the spare cells' outputs, which are open and have no wire.
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 1 && [string match spare_\[0-9\]\[0-9\]\[0-9\]_* [get_property [get_cells -of_objects $pin] name]]
        && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
      incr spares_open
    }
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    dict set crossing $driver 1
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[level_of $load] eq [level_of $driver]} {
      dict unset crossing $driver
      dict set own $driver 1
    }
  }
}
if {$unannotated eq "" || $partial eq ""} {
  error "cannot read $out/unannotated.rpt"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *]]
set drivers [expr {$drivers + [llength [all_inputs]]}]
set unannotated [expr {$unannotated - $spares_open}]
set share [expr {100.0 * ($unannotated + [dict size $own]) / $drivers}]
puts [format "PARASITICS %s %d drivers: %d unannotated, %d missing loads of their own level (%.3f%%, limit %s%%), %d across a partition pin, %d open spare outputs left out" \
        $corner $drivers $unannotated [dict size $own] $share $unannotated_limit [dict size $crossing] $spares_open]

# registers that no clock reaches, but for the spare cells, whose clock
# pins a tie cell of their island holds (the spare-cell check holds them
# to the plan)
set unclocked {}
set spares_tied 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_\[0-9\]\[0-9\]\[0-9\]_* [get_property $cell name]]} {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr spares_tied
        continue
      }
    }
    lappend unclocked [get_full_name $pin]
  }
}
puts "UNCLOCKED $corner [llength $unclocked] ($spares_tied spare clock pins on their tie cells left out)"
foreach pin [lrange $unclocked 0 9] {
  puts "  $pin"
}

# worst slack of the whole block
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Find the worst paths across each partition's boundary, so that paths
# between two partitions are not crowded out by those from the top's ports.
foreach {side word} {max setup min hold} {
  set found {}
  foreach partition $partitions {
    set ends [find_timing_paths -path_delay $side -through [get_pins -of_objects $partition] -sort_by_slack \
                -group_path_count [expr {20 * $crossing_count}] -endpoint_path_count 1]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      dict set found "$start $finish" [list [get_property $end slack] "[level_of $start] -> [level_of $finish]" $start $finish]
    }
  }
  set paths [lsort -real -index 0 [dict values $found]]
  puts "worst $word paths across a partition boundary ($corner, ns)"
  puts [format "  %8s  %-22s  %s" slack levels "startpoint -> endpoint"]
  foreach path [lrange $paths 0 [expr {$crossing_count - 1}]] {
    lassign $path slack levels start finish
    puts [format "  %8.4f  %-22s  %s -> %s" $slack $levels $start $finish]
  }
  set pairs {}
  foreach path $paths {
    lassign $path slack levels start finish
    if {![dict exists $pairs $levels]} {
      dict set pairs $levels $path
    }
  }
  puts "worst $word path of each pair of levels ($corner, ns)"
  foreach levels [lsort [dict keys $pairs]] {
    lassign [dict get $pairs $levels] slack levels start finish
    puts [format "  %8.4f  %-22s  %s -> %s" $slack $levels $start $finish]
  }

  # Write the full reports only now, because a new search frees the path
  # ends found above.
  report_checks -path_delay $side -through [get_pins -of_objects $partitions] -group_path_count $crossing_count \
    -format full_clock_expanded -digits 4 > $out/crossing_$word.rpt
}

# verdict
puts [format "FLAT_SETUP %s %.4f" $corner [sta::time_sta_ui $setup]]
puts [format "FLAT_HOLD %s %.4f" $corner [sta::time_sta_ui $hold]]
set failed 0
if {$share > $unannotated_limit} {
  puts [format "FAIL: %.3f%% of drivers lack parasitics, over %s%%" $share $unannotated_limit]
  set failed 1
}
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] register clock pins are reached by no clock"
  set failed 1
}
if {$setup < 0} {
  puts [format "FAIL: setup slack %.4f ns at %s" [sta::time_sta_ui $setup] $corner]
  set failed 1
}
if {$hold < 0} {
  puts [format "FAIL: hold slack %.4f ns at %s" [sta::time_sta_ui $hold] $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: flat timing at $corner"

} message]} {
  puts "FAIL: $message"
  exit 1
}
