# SLVT share by level

# Take the options from VT_SHARE_ARGS, because openroad passes no
# arguments on to its script.
set options [expr {[info exists ::env(VT_SHARE_ARGS)] ? $::env(VT_SHARE_ARGS) : $argv}]
set levels {}
set extra_lefs {}
set weights [dict create rxq_slice 4]
set limit 28.0
while {[llength $options]} {
  set options [lassign $options option]
  switch -- $option {
    -level {set options [lassign $options name file]; lappend levels $name $file}
    -lef {set options [lassign $options file]; lappend extra_lefs $file}
    -weight {set options [lassign $options name count]; dict set weights $name $count}
    -limit {set options [lassign $options limit]}
    default {
      puts "FAIL: unknown option $option"
      exit 1
    }
  }
}
if {![llength $levels]} {
  puts "FAIL: no level given (VT_SHARE_ARGS: -level NAME FILE ... \[-lef FILE\] \[-weight NAME COUNT\] \[-limit PERCENT\])"
  exit 1
}
foreach {name file} $levels {
  if {![file readable $file]} {
    puts "FAIL: $name: $file not found"
    exit 1
  }
}
foreach file $extra_lefs {
  if {![file readable $file]} {
    puts "FAIL: abstract $file not found"
    exit 1
  }
}

# technology, cells, SRAM and partition abstracts
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
lappend lefs {*}[lsort [glob -nocomplain $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]]
lappend lefs $platform/lef/fakeregfile_128x64.lef {*}$extra_lefs
if {[llength $lefs] < 5} {
  puts "FAIL: ASAP7 LEF files missing under $platform/lef"
  exit 1
}
set have_lefs 0

# Count a netlist that instantiates another level before that level's
# netlist is read. The Verilog reader keeps every module that it has read,
# so a partition read first would be linked into the top in place of its
# abstract.
set order {}
foreach {name file} $levels {
  set users 0
  if {[file extension $file] eq ".v"} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {other other_file} $levels {
      if {$other ne $name && [regexp -line "^\\s*$other\\s" $text]} {
        incr users
      }
    }
  }
  lappend order [list $users $name $file]
}
set levels {}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  lappend levels {*}[lrange $entry 1 2]
}

set failures 0
set flavours {L R SL SRAM}
set total_cells 0
foreach flavour $flavours {
  set total($flavour) 0
}

foreach {name file} $levels {
  puts "counting $name from $file"

  # Load the level into a database of its own. An ODB carries its own
  # technology, a netlist or DEF is read against the LEF files.
  if {[file extension $file] eq ".odb"} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
      puts "FAIL: $name: cannot read $file: $message"
      exit 1
    }
    if {[$db getChip] eq "NULL"} {
      puts "FAIL: $name: $file holds no design"
      exit 1
    }
    set block [[$db getChip] getBlock]
  } else {
    if {!$have_lefs} {
      foreach lef $lefs {
        read_lef $lef
      }
      set have_lefs 1
    }
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
      odb::dbChip_destroy $chip
    }
    if {[file extension $file] eq ".def"} {
      set failed [catch {read_def $file} message]
    } else {
      set failed [catch {read_verilog $file; link_design $name} message]
    }
    if {$failed} {
      puts "FAIL: $name: cannot read $file: $message"
      exit 1
    }
    set block [ord::get_db_block]
  }

  # Count standard cells by the Vt suffix of their master. Taps, fillers
  # and decaps are physical only and left out, as are macros and partitions.
  foreach flavour $flavours {
    set count($flavour) 0
  }
  set cells 0
  set physical 0
  set blocks 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr physical
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    incr count($flavour)
    incr cells
  }
  if {[llength $unknown]} {
    puts "FAIL: $name: [llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
    incr failures
  }
  if {$cells == 0} {
    puts "FAIL: $name: no standard cells found in $file"
    exit 1
  }

  # Report the level and add it to the whole block by its weight.
  set share [expr {100.0 * $count(SL) / $cells}]
  puts [format "%-10s cells %7d  LVT %7d  RVT %7d  SLVT %7d  SRAM-Vt %d  (macros and partitions %d, physical %d)" \
    $name $cells $count(L) $count(R) $count(SL) $count(SRAM) $blocks $physical]
  puts [format "SLVT_SHARE %s %.2f" $name $share]
  if {$share > $limit} {
    puts [format "FAIL: %s SLVT share %.2f%% is over %.1f%%" $name $share $limit]
    incr failures
  }
  set weight [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1}]
  incr total_cells [expr {$weight * $cells}]
  foreach flavour $flavours {
    incr total($flavour) [expr {$weight * $count($flavour)}]
  }
}

# whole block
if {[llength $levels] > 2} {
  set share [expr {100.0 * $total(SL) / $total_cells}]
  puts [format "overall    cells %7d  LVT %7d  RVT %7d  SLVT %7d  (weights %s)" \
    $total_cells $total(L) $total(R) $total(SL) $weights]
  puts [format "SLVT_SHARE overall %.2f" $share]
  if {$share > $limit} {
    puts [format "FAIL: overall SLVT share %.2f%% is over %.1f%%" $share $limit]
    incr failures
  }
}

if {$failures} {
  puts "FAIL: SLVT share, $failures failures"
  exit 1
}
puts "PASS: SLVT share at most $limit% at every level"
