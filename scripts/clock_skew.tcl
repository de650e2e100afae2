# Clock skew across the levels

# Take the options from CLOCK_SKEW_ARGS, because sta passes no arguments
# on to its script.
set options [expr {[info exists ::env(CLOCK_SKEW_ARGS)] ? $::env(CLOCK_SKEW_ARGS) : ""}]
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
set clock clk
set all_limit 100
set pair_limit 30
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
    -all_limit {set all_limit $value}
    -pair_limit {set pair_limit $value}
    default {
      puts "FAIL: unknown option $option"
      exit 1
    }
  }
}
if {$corner ni {SS FF}} {
  puts "FAIL: -corner must be SS or FF (CLOCK_SKEW_ARGS: -corner SS|FF -top_netlist FILE -top_spef FILE -slice_netlist FILE -slice_spef FILE -alloc_netlist FILE -alloc_spef FILE \[-sdc FILE\] \[-out DIR\])"
  exit 1
}
if {$out eq ""} {
  set out build/hierarchy/clock_skew/$corner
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
puts "clock skew of $clock at $corner, reports in $out"

if {[catch {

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
set allocator [get_full_name [lindex $allocators 0]]
set partitions [concat $slices $allocators]
puts "partitions: [lsort [lmap partition $partitions {get_full_name $partition}]]"

# parasitics of every level
puts "reading $top_spef"
read_spef $top_spef
foreach slice $slices {
  puts "reading $slice_spef into [get_full_name $slice]"
  read_spef -path [get_full_name $slice] $slice_spef
}
puts "reading $alloc_spef into $allocator"
read_spef -path $allocator $alloc_spef

# constraints, read as sign-off does
puts "reading $sdc"
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
source $sdc
set_propagated_clock [all_clocks]
source constraints/queue_ram.sdc
read_spef $top_spef
set_cmd_units -time ns -capacitance fF

# Label a pin name with its level: a partition instance, or the top.
proc level_of {name} {
  foreach partition $::partitions {
    set prefix [get_full_name $partition]/
    if {[string first $prefix $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return rxq
}

# Take each register's arrival midway between early and late, so that the
# spread is the tree's own and OCV stays in the derates. SRAMs and clock
# gates are no registers here, and a falling-edge register counts from the
# falling edge.
set period [get_property [get_clocks $clock] period]
set sram_cells {fakeregfile_128x64}
set arrival {}
set macros {}
set gates 0
set unclocked {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_cells} {
      lappend macros $pin
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      incr gates
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 10 * $period} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    if {$edge eq "fall"} {
      set time [expr {$time - $period / 2.0}]
    }
    dict set arrival $pin $time
  }
}
puts "registers of $clock: [dict size $arrival] timed, [llength $unclocked] with no arrival, $gates clock gates and [llength $macros] SRAM clock pins left out"

# arrival by level
set channel [open $out/arrivals.tsv w]
set by_level {}
dict for {pin time} $arrival {
  set level [level_of [get_full_name $pin]]
  puts $channel "$level\t[get_full_name $pin]\t[format %.4f $time]"
  if {![dict exists $by_level $level]} {
    dict set by_level $level [list $time $pin $time $pin]
  }
  lassign [dict get $by_level $level] low low_pin high high_pin
  if {$time < $low} {
    set low $time
    set low_pin $pin
  }
  if {$time > $high} {
    set high $time
    set high_pin $pin
  }
  dict set by_level $level [list $low $low_pin $high $high_pin]
}
close $channel
puts "arrival of $clock by level ($corner, ns)"
puts [format "  %-10s  %8s  %8s  %8s" level earliest latest spread]
if {![dict size $by_level]} {
  error "no register of $clock has an arrival"
}
lassign [dict get $by_level [lindex [dict keys $by_level] 0]] low_all low_all_pin high_all high_all_pin
foreach level [lsort [dict keys $by_level]] {
  lassign [dict get $by_level $level] low low_pin high high_pin
  puts [format "  %-10s  %8.4f  %8.4f  %8.4f" $level $low $high [expr {$high - $low}]]
  if {$low < $low_all} {
    set low_all $low
    set low_all_pin $low_pin
  }
  if {$high > $high_all} {
    set high_all $high
    set high_all_pin $high_pin
  }
}
puts "  earliest [get_full_name $low_all_pin]"
puts "  latest   [get_full_name $high_all_pin]"
if {[llength $macros]} {
  set times [lmap pin $macros { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0} }]
  puts [format "  SRAMs       %8.4f  %8.4f  (not counted)" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set skew_all [expr {1000.0 * ($high_all - $low_all)}]

# Pair the registers on either side of each net between the allocator and
# a slice. Every partition output leaves a flop, so the launching register
# is found by tracing back from the pin, and the capturing registers by
# tracing forward.
set skew_pair 0.0
set pair_text ""
set nets_seen 0
set pair_channel [open $out/pairs.tsv w]
puts $pair_channel "pin\tlaunch\tcapture\tcapture_minus_launch_ps"
foreach slice $slices {
  set slice_name [get_full_name $slice]
  foreach pin [get_pins -of_objects $slice] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set other ""
    foreach peer [get_pins -of_objects $net] {
      if {[string first $allocator/ [get_full_name $peer]] == 0 && [get_property $peer is_hierarchical]} {
        set other $peer
      }
    }
    if {$other eq ""} {
      continue
    }
    # Count only the registers of the two partitions: the top's own
    # registers that the same net reaches, such as the branch gates'
    # enable flops, are held to the limit across the hierarchy instead.
    if {[get_property $pin direction] eq "output"} {
      set from $pin
      set sender $slice_name/
      set receiver $allocator/
    } else {
      set from $other
      set sender $allocator/
      set receiver $slice_name/
    }
    set starts [get_fanin -to $from -startpoints_only -flat]
    set ends [get_fanout -from $from -endpoints_only -flat]
    set launch {}
    foreach start $starts {
      if {[dict exists $arrival $start] && [string first $sender [get_full_name $start]] == 0} {
        lappend launch $start
      }
    }
    set capture {}
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        if {[dict exists $arrival $clock_pin] && [string first $receiver [get_full_name $clock_pin]] == 0} {
          lappend capture $clock_pin
        }
      }
    }
    if {![llength $launch] || ![llength $capture]} {
      continue
    }
    incr nets_seen
    foreach start $launch {
      foreach end $capture {
        set signed [expr {1000.0 * ([dict get $arrival $end] - [dict get $arrival $start])}]
        puts $pair_channel "[get_full_name $pin]\t[get_full_name $start]\t[get_full_name $end]\t[format %.1f $signed]"
        set skew [expr {abs($signed)}]
        if {$skew > $skew_pair} {
          set skew_pair $skew
          set pair_text "[get_full_name $start] -> [get_full_name $end] through [get_full_name $pin]"
        }
      }
    }
  }
}
close $pair_channel
puts "allocator and slice registers: $nets_seen nets between them traced"
if {$nets_seen == 0} {
  error "no register path found between $allocator and a slice"
}
puts "  widest pair: $pair_text"

# verdict
puts [format "SKEW_ALL %s %.1f" $corner $skew_all]
puts [format "SKEW_ALLOC_SLICE %s %.1f" $corner $skew_pair]
set failed 0
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] register clock pins of $clock have no arrival, for example [lindex $unclocked 0]"
  set failed 1
}
if {$skew_all > $all_limit} {
  puts [format "FAIL: skew of %s across the levels is %.1f ps at %s, over %s ps" $clock $skew_all $corner $all_limit]
  set failed 1
}
if {$skew_pair > $pair_limit} {
  puts [format "FAIL: skew between allocator and slice registers is %.1f ps at %s, over %s ps" $skew_pair $corner $pair_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: clock skew at $corner"

} message]} {
  puts "FAIL: $message"
  exit 1
}
