# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no scan_en net"
}

# Leave the synchroniser flops of rxq_sync and rxq_reset_sync plain, found
# by their register names, so that no chain passes through them.
set keep_plain {*sync_stage1* *sync_stage2* *rst_delay_n*}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $keep_plain {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # Replace the flop by SDFH of the same drive and Vt on the same nets. The
  # scan input loops back from the flop's own output until the chains are
  # stitched by location after global placement.
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

foreach inst [$block getInsts] {
  if {[string match DFFHQx4* [[$inst getMaster] getName]]} {
    utl::error FLW 912 "[$inst getName] is a DFFHQx4, which has no scan twin"
  }
}
utl::info FLW 913 "scan swap: $swapped flops to SDFH, $kept synchroniser flops kept plain"
