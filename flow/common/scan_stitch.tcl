# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Sort the scan flops into their clock domains. SCAN_CHAINS pairs each clock
# with the chain numbers that its flops fill.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domains [dict keys $::env(SCAN_CHAINS)]
set members [dict create]
foreach inst $flops {
  set clock [lindex $domains 0]
  if {[llength $domains] > 1} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    set clock [get_name [lindex $clocks 0]]
  }
  dict lappend members $clock $inst
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Cut each domain into vertical stripes of equal flop count, one a chain.
# A chain runs north through the west half of its stripe and back south
# through the east half, so it starts and ends at the south edge, where its
# scan ports are.
# A variant of a level that keeps its start's logic, the reduced outline of
# the top, takes its chains' order from the start's run instead.
set given_order {}
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set order_file [open $::env(SCAN_ORDER)]
  while {[gets $order_file line] >= 0} {
    dict set given_order [lindex $line 0] [lrange $line 1 end]
  }
  close $order_file
  utl::info FLW 926 "scan stitch: order of [dict size $given_order] chains from $::env(SCAN_ORDER)"
}
set order_out [open $::env(RESULTS_DIR)/scan_order.txt w]

set total 0
set tied_nets {}
dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $members $clock]} {
    utl::error FLW 921 "no scan flops on clock $clock"
  }
  set domain [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $members $clock]]
  set count [llength $domain]
  set per_chain [expr {double($count) / [llength $chains]}]
  set k 0
  foreach chain $chains {
    set stripe [lrange $domain [expr {round($k * $per_chain)}] [expr {round(($k + 1) * $per_chain) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -command {apply {{a b} {expr {[flop_y $b] - [flop_y $a]}}}} [lrange $stripe $half end]]
    set order [concat $north $south]
    if {[dict size $given_order] > 0} {
      if {![dict exists $given_order $chain]} {
        utl::error FLW 927 "the given scan order has no chain $chain"
      }
      set order {}
      foreach name [dict get $given_order $chain] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact [dict get $members $clock] $inst] < 0} {
          utl::error FLW 928 "chain $chain: $name of the given order is no scan flop on $clock"
        }
        lappend order $inst
      }
      if {[llength $order] != [llength $stripe]} {
        utl::error FLW 929 "chain $chain: the given order has [llength $order] flops, the stripe [llength $stripe]"
      }
    }
    puts $order_out [concat $chain [lmap inst $order {$inst getName}]]

    # Join scan_in to the first flop and each flop's output to the next.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive scan_out from the last flop through a buffer at the pin, in
    # place of the constant that the RTL ties it to. At the pin the buffer
    # drives the wire beyond it, which at the top can run through a channel
    # without rows. The port gets a net of its own, because the constant may
    # drive several scan outputs on one net once synthesis has shared it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$out_port getNet]
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_port connect $out_net
    lappend tied_nets $tied_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [$out_port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[llength [$out_net getBTerms]] != 1} {
      utl::error FLW 924 "scan_out\[$chain\] shares its net with another port"
    }

    utl::info FLW 922 "chain $chain ($clock): [llength $order] flops"
    incr total [llength $order]
    incr k
  }
}
# Remove the constants that no longer drive anything
foreach tied_net [lsort -unique $tied_nets] {
  if {[llength [$tied_net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$tied_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]] && ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 925 "[$driver getName] drives the scan output's old net and is neither a tie cell nor a buffer"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $tied_net
}

close $order_out
utl::info FLW 923 "scan stitch: $total flops in [llength [concat {*}[dict values $::env(SCAN_CHAINS)]]] chains"

# Connect the supplies of the new scan-out buffers
global_connect
