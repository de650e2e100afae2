# Slice clock trim on the routed layout

source $::env(FLOW_DIR)/rxq/upper_layers.tcl
source $::env(FLOW_DIR)/rxq/clock_views.tcl

# The delay buffers leave each slice's registers within about 20 ps of the
# aim. Time the routed wires, then try the buffers that clock slices alone
# in the three threshold voltages, which share one footprint and pins, so
# that no wire changes, and keep the set that brings every slice's
# registers nearest the aim.
set block [ord::get_db_block]
set db [ord::get_db]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set allocator [register_middle u_alloc]
utl::info FLW 976 "allocator registers at [format %.1f $allocator] ps on the routed layout"

# Buffers that clock slices and nothing else: the delay buffers and the
# tree's cells above them, nearest the pins first. Pairs of slices can
# share a leaf of the tree.
set slices {}
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxq_slice"} {
    lappend slices [$inst getName]
    lappend pins [$inst findITerm clk]
  }
}
set slices [lsort $slices]
set buffers {}
set loads $pins
set grown 1
while {$grown && [llength $buffers] < 8} {
  set grown 0
  foreach load $loads {
    set net [$load getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set own 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[lsearch -exact $pins $other] < 0 && [lsearch -exact $buffers [$other getInst]] < 0} {
        set own 0
      }
    }
    if {$driver ne "" && $own && [lsearch -exact $buffers $driver] < 0 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend buffers $driver
      lappend loads [$driver findITerm A]
      set grown 1
    }
  }
}
foreach slice $slices {
  set start($slice) [register_middle $slice]
}

# Worst distance of any slice's registers from its aim.
proc worst_offset {slices allocator} {
  set worst 0.0
  foreach slice $slices {
    set worst [expr {max($worst, abs([register_middle $slice] - [slice_aim $slice $allocator]))}]
  }
  return $worst
}

# Try each buffer in each flavour with the others held, keeping the best,
# and go over them twice, since the buffers shared by slices interact.
set kept [lmap buffer $buffers {$buffer isDoNotTouch}]
foreach buffer $buffers {
  $buffer setDoNotTouch 0
}
set best [worst_offset $slices $allocator]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach buffer $buffers {
    regexp {^(.*_ASAP7_75t_)} [[$buffer getMaster] getName] -> stem
    set choice [[$buffer getMaster] getName]
    foreach flavour {L R SL} {
      $buffer swapMaster [$db findMaster $stem$flavour]
      set value [worst_offset $slices $allocator]
      if {$value < $best} {
        set best $value
        set choice $stem$flavour
      }
    }
    $buffer swapMaster [$db findMaster $choice]
  }
}
foreach buffer $buffers flag $kept {
  $buffer setDoNotTouch $flag
}
utl::info FLW 977 "slice clock buffers: [join [lmap buffer $buffers {string cat [$buffer getName] " " [[$buffer getMaster] getName]}] {, }]"
foreach slice $slices {
  set middle [register_middle $slice]
  utl::info FLW 978 "$slice registers from [format %.1f $start($slice)] to [format %.1f $middle] ps, [format %+.1f [expr {$middle - [slice_aim $slice $allocator]}]] ps from the aim"
}
