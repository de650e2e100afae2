# Leakage and idle power

# Take the options from LEAKAGE_ARGS, because openroad passes no arguments
# on to its script.
set options [expr {[info exists ::env(LEAKAGE_ARGS)] ? $::env(LEAKAGE_ARGS) : $argv}]
set level ""
set design ""
set extra_lefs {}
set sdc ""
set activity ""
set idle ""
set full ""
set scope ""
set spef ""
set period_ns ""
set min_annotation 0.0
set out ""
set leakage_limit 8.0
set idle_limit 15.0
set judge 1
while {[llength $options]} {
  set options [lassign $options option value]
  switch -- $option {
    -level {set level $value}
    -design {set design $value}
    -lef {lappend extra_lefs $value}
    -sdc {set sdc $value}
    -activity {set activity $value}
    -idle {set idle $value}
    -full {set full $value}
    -scope {set scope $value}
    -spef {set spef $value}
    -period_ns {set period_ns $value}
    -min_annotation {set min_annotation $value}
    -out {set out $value}
    -leakage_limit {set leakage_limit $value}
    -idle_limit {set idle_limit $value}
    -judge {set judge $value}
    default {
      puts "FAIL: unknown option $option"
      exit 1
    }
  }
}
if {$level eq "" || $design eq ""} {
  puts "FAIL: no level or design given (LEAKAGE_ARGS: -level NAME -design FILE \[-lef FILE\] \[-sdc FILE\] \[-activity FILE | -idle FILE -full FILE\] \[-scope PATH\] \[-spef FILE\] \[-period_ns NS\] \[-min_annotation PERCENT\] \[-out DIR\])"
  exit 1
}
if {($idle eq "") != ($full eq "")} {
  puts "FAIL: -idle and -full go together"
  exit 1
}
if {$idle ne "" && $activity ne ""} {
  puts "FAIL: -activity and -idle/-full exclude each other"
  exit 1
}
foreach file [list $design $sdc $activity $idle $full $spef {*}$extra_lefs] {
  if {$file ne "" && ![file readable $file]} {
    puts "FAIL: $level: $file not found"
    exit 1
  }
}
if {$out eq ""} {
  set out build/scripts/$level
}
file mkdir $out
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
puts "power of $level from $design, reports in $out"

# Drop the warning that the ASAP7 libraries give for every timing group on
# an output pin. Note that openroad lists every TT cell as one without a
# LEF master, because the SS cells of the same names hold the masters.
suppress_message STA 1212

# technology, cells, SRAM and partition abstracts
if {[file extension $design] ne ".odb"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob -nocomplain $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# SS 0.63 V 100 C and TT 0.7 V 25 C. The SRAM has a typical view only and
# is read into both corners, but its power is left out below.
define_corners ss tt
foreach corner {ss tt} {
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_[string toupper $corner]_nldm_2*.lib*]]
  if {[llength $libraries] != 15} {
    puts "FAIL: expected 15 [string toupper $corner] libraries, found [llength $libraries]"
    exit 1
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# level
switch -- [file extension $design] {
  .odb {set failed [catch {read_db $design} message]}
  .def {set failed [catch {read_def $design} message]}
  default {set failed [catch {read_verilog $design; link_design $level} message]}
}
if {$failed} {
  puts "FAIL: $level: cannot read $design: $message"
  exit 1
}
set placed [expr {[file extension $design] ne ".v"}]

# Time the level in its functional mode. Without constraints the clocks of
# the specification are set on their ports, which is all that power needs.
if {$sdc ne ""} {
  if {[catch {read_sdc $sdc} message]} {
    puts "FAIL: $level: cannot read $sdc: $message"
    exit 1
  }
} else {
  foreach {clock period} {clk 1119 ring_clk 10000} {
    if {[llength [get_ports -quiet $clock]]} {
      create_clock -name $clock -period $period [get_ports $clock]
    }
  }
}
if {![llength [all_clocks]]} {
  puts "FAIL: $level: no clock defined"
  exit 1
}

# Hold the simulated clock to the constraint's, because an activity file
# gives toggles per second while the clock network takes its own period.
if {$period_ns ne ""} {
  set clock [get_clocks -quiet clk]
  if {![llength $clock]} {
    puts "FAIL: $level: no clock clk to compare with the simulated period"
    exit 1
  }
  set constrained [expr {[get_property $clock period] / 1000.0}]
  if {abs($constrained - $period_ns) > 0.001 * $constrained} {
    puts [format "FAIL: %s: activity simulated at %.4f ns, the constraints give clk %.4f ns" $level $period_ns $constrained]
    exit 1
  }
  puts [format "clk at %.4f ns in the constraints and the simulation" $constrained]
}

# Read the extracted parasitics into both corners, else estimate wires
# from the placement. A netlist has no wires, so its switching power is
# that of the pins alone.
if {$spef ne ""} {
  foreach corner {ss tt} {
    if {[catch {read_spef -corner $corner $spef} message]} {
      puts "FAIL: $level: cannot read $spef: $message"
      exit 1
    }
  }
  set report $out/parasitics.rpt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    puts "FAIL: $level: no count of unannotated drivers in $report"
    exit 1
  }

  # An output that drives no net, such as the spare carry of an adder,
  # has no wire to annotate.
  set bare 0
  set section ""
  foreach line [split $text \n] {
    if {[string match "Found *" $line]} {
      set section [lindex $line 2]
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $pin] || ([llength $net] && $net ne "NULL")} {
        incr bare
      }
    }
  }
  if {$bare > 0} {
    puts "FAIL: $level: $spef leaves $bare drivers without parasitics (see $report)"
    exit 1
  }
  puts "parasitics from $spef on every driver of a net"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Read one activity file, VCD or SAIF by its extension. A file that
# annotates no pin, as with a wrong scope, fails, and so does one that
# annotates less than the given share of pins.
proc read_activity {file run} {
  global level scope out min_annotation
  set arguments {}
  if {$scope ne ""} {
    set arguments [list -scope $scope]
  }
  if {[string match *.saif* $file]} {
    set kind saif
    read_saif {*}$arguments $file
  } else {
    set kind vcd
    read_vcd {*}$arguments $file
  }
  set report $out/activity_$run.rpt
  report_activity_annotation > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  puts -nonewline $text
  if {![regexp -line "^$kind\\s+(\\d+)" $text -> annotated] || $annotated == 0} {
    puts "FAIL: $level: $file annotates no pin under scope \"$scope\""
    exit 1
  }
  if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    puts "FAIL: $level: no count of unannotated pins in $report"
    exit 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < $min_annotation} {
    report_activity_annotation -report_unannotated > $out/unannotated_$run.rpt
    puts [format "FAIL: %s: %s annotates %.2f%% of pins, at least %.2f%% needed (see %s)" \
      $level $file $share $min_annotation $out/unannotated_$run.rpt]
    exit 1
  }
}

# Report the power of one corner and read the groups back from the report.
# Standard-cell power is that of the sequential, combinational and clock
# groups, so the macros and pads stay out.
proc corner_power {corner run} {
  global level out
  set report $out/power_${run}_$corner.rpt
  report_power -corner $corner -digits 6 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
          puts "FAIL: $level: cannot read \"$line\" in $report"
          exit 1
        }
      }
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      puts "FAIL: $level: no $group line in $report"
      exit 1
    }
  }
  set leakage 0.0
  set power 0.0
  foreach group {Sequential Combinational Clock} {
    lassign [dict get $groups $group] internal switching group_leakage group_power
    set leakage [expr {$leakage + 1e3 * $group_leakage}]
    set power [expr {$power + 1e3 * $group_power}]
    puts [format "  %-14s internal %8.4f  switching %8.4f  leakage %8.4f  total %8.4f mW" \
      $group [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $group_leakage}] [expr {1e3 * $group_power}]]
  }
  return [list $leakage $power]
}

# Split the leakage of one corner by cell type and Vt, so that you can see
# which cells to move to a higher Vt. Taps and fillers are listed apart and
# left out of the total row. The sum must agree with the report.
proc leakage_split {corner expected} {
  global level
  set scene [sta::find_scene $corner]
  set types {flops {clock gates} combinational physical}
  foreach type $types {
    foreach flavour {L R SL} {
      set count($type,$flavour) 0
      set leakage($type,$flavour) 0.0
    }
  }
  set macros 0
  set unknown 0
  set sum 0.0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      if {[string match fakeregfile_* $master]} {
        incr macros
      } else {
        incr unknown
      }
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
      set type flops
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set type physical
    } elseif {[string match ICG* $master]} {
      set type {clock gates}
    } else {
      set type combinational
    }
    set cell_leakage [lindex [sta::instance_power $inst $scene] 2]
    incr count($type,$flavour)
    set leakage($type,$flavour) [expr {$leakage($type,$flavour) + $cell_leakage}]
    set sum [expr {$sum + $cell_leakage}]
  }
  puts [format "  %-24s %18s %18s %18s" "leakage at [string toupper $corner]" "LVT cells, uW" "RVT cells, uW" "SLVT cells, uW"]
  foreach flavour {L R SL} {
    set count(total,$flavour) 0
    set leakage(total,$flavour) 0.0
    foreach type {flops {clock gates} combinational} {
      incr count(total,$flavour) $count($type,$flavour)
      set leakage(total,$flavour) [expr {$leakage(total,$flavour) + $leakage($type,$flavour)}]
    }
  }
  foreach type [list {*}$types total] {
    set row [format "  %-24s" $type]
    foreach flavour {L R SL} {
      append row [format " %7d %10.3f" $count($type,$flavour) [expr {1e6 * $leakage($type,$flavour)}]]
    }
    puts $row
  }
  foreach flavour {L R SL} {
    if {$count(flops,$flavour)} {
      puts [format "  %s flop leaks %.2f nW on average" \
        [dict get {L LVT R RVT SL SLVT} $flavour] [expr {1e9 * $leakage(flops,$flavour) / $count(flops,$flavour)}]]
    }
  }
  if {$unknown} {
    puts "  $unknown instances without a Vt suffix (partitions) left out"
  }
  set sum [expr {1e3 * $sum}]
  if {$expected > 0 && abs($sum - $expected) > 0.01 * $expected} {
    puts [format "FAIL: %s: cell leakage adds up to %.4f mW, the report gives %.4f mW" $level $sum $expected]
    exit 1
  }
  return $macros
}

# Write the power of every standard cell, with the net that clocks it,
# so that you can see what dominates a run.
proc instance_power {corner run} {
  global cells clock_nets
  if {![info exists cells]} {
    set cells {}
    set clock_nets {}
    foreach inst [get_cells -hierarchical *] {
      if {[get_property $inst is_hierarchical] || ![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
        continue
      }
      set clock_net ""
      set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
      if {[llength $clock_pin] == 1} {
        set clock_net [get_full_name [get_nets -quiet -of_objects $clock_pin]]
      }
      lappend cells $inst
      lappend clock_nets $clock_net
    }
  }
  set scene [sta::find_scene $corner]
  set handle [open $::out/instances_${run}_$corner.tsv w]
  puts $handle "instance\tmaster\tclock_net\tinternal_uW\tswitching_uW\tleakage_uW\ttotal_uW"
  foreach inst $cells clock_net $clock_nets {
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $handle [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" [get_full_name $inst] $master $clock_net \
      [expr {1e6 * $internal}] [expr {1e6 * $switching}] [expr {1e6 * $leakage}] [expr {1e6 * $total}]]
  }
  close $handle
}

# Full load, from the activity file or from a default activity
if {$idle ne ""} {
  set activity $full
}
if {$activity ne ""} {
  puts "activity of full load from $activity"
  read_activity $activity full
} else {
  puts "activity of full load by default: 0.1 toggles a cycle and duty 0.5 at every input, propagated through the logic"
  set_power_activity -input -activity 0.1 -duty 0.5
}

set failures 0
foreach corner {ss tt} {
  puts "full load at [string toupper $corner]"
  lassign [corner_power $corner full] leakage($corner) power(full,$corner)
  if {$idle ne ""} {
    instance_power $corner full
  }
  set macros [leakage_split $corner $leakage($corner)]
  puts [format "LEAKAGE %s %s %.4f" $level $corner $leakage($corner)]
  puts [format "POWER %s %s %.4f" $level $corner $power(full,$corner)]
}
if {$macros} {
  puts "$macros SRAM macros left out of standard-cell power, each taken as 2 mW for IR drop"
}

# Hold leakage at SS to its share of full-load power.
set share [expr {$power(full,ss) > 0 ? 100.0 * $leakage(ss) / $power(full,ss) : 100.0}]
puts [format "LEAKAGE_SHARE %s ss %.2f" $level $share]
if {$share > $leakage_limit && $judge} {
  puts [format "FAIL: %s leakage at SS is %.2f%% of full-load power, over %.1f%%" $level $share $leakage_limit]
  incr failures
} elseif {$share > $leakage_limit} {
  puts [format "NOTE: %s leakage at SS is %.2f%% of full-load power, over %.1f%%, judged on the block's sum" $level $share $leakage_limit]
}

# Idle against full load, at both corners. The idle activity is read over
# the full-load one, so a pin that the idle file leaves out keeps its
# full-load activity, which can only raise the ratio.
if {$idle ne ""} {
  puts "activity of idle from $idle"
  read_activity $idle idle
  foreach corner {ss tt} {
    puts "idle at [string toupper $corner]"
    lassign [corner_power $corner idle] idle_leakage power(idle,$corner)
    instance_power $corner idle
    puts [format "LEAKAGE_IDLE %s %s %.4f" $level $corner $idle_leakage]
    puts [format "POWER_IDLE %s %s %.4f" $level $corner $power(idle,$corner)]
    set ratio [expr {$power(full,$corner) > 0 ? 100.0 * $power(idle,$corner) / $power(full,$corner) : 100.0}]
    puts [format "IDLE_RATIO %s %s %.2f" $level $corner $ratio]
    if {$ratio > $idle_limit && $judge} {
      puts [format "FAIL: %s idle power at %s is %.2f%% of full load, over %.1f%%" $level [string toupper $corner] $ratio $idle_limit]
      incr failures
    } elseif {$ratio > $idle_limit} {
      puts [format "NOTE: %s idle power at %s is %.2f%% of full load, over %.1f%%, judged on the block's sum" $level [string toupper $corner] $ratio $idle_limit]
    }
  }
}

if {$failures} {
  puts "FAIL: $level power, $failures failures"
  exit 1
}
puts [expr {$judge ? "PASS: $level power within its limits" : "PASS: $level power measured, its limits judged on the block's sum"}]
