# Floorplan geometry

# Sizes and places in x are multiples of 0.432 um, which the site (0.054)
# and the M3 and M5 track pitches (0.036, 0.048) divide, so that the tracks
# of every level line up and the joint nets run straight. Heights are whole
# rows of 0.27 um.
namespace eval geometry {
  # Partition outlines of release 1.1, derived from release 1.0's routed
  # cell area at 54 % for the slice and 50 % for the allocator (make
  # outline). The slice keeps the height of its SRAM column and narrows;
  # the allocator keeps its width, which the top's core pins above it fix,
  # and grows shorter.
  variable slice_width  56.592
  variable slice_height 147.960
  variable alloc_width  289.872
  variable alloc_height 80.460

  # The slice's SRAM column with its halo, kept free of slice pins because
  # the SRAMs block M1 to M4 right up to the core's edge.
  variable ram_column 10.800

  # core inset of a partition
  variable part_inset_x 0.432
  variable part_inset_y 0.540

  # Top outline, fixed since RTL freeze, 1.40:1. The reduced outline is
  # 95 % of its width, snapped down to the 0.432 um grid.
  variable die_width  357.696
  variable die_height 255.960

  # top plan, south to north and west to east
  # North gap: rows for a port buffer (BUFx2, 0.27 um wide) on each of the
  # 2,176 core pins, which stand 7.6 to the micron along the allocator's
  # 287.7 um. They fill 2.3 rows, so six rows leave the placer under 40 %
  # there, with room for upsized and hold buffers. The rows start above the
  # allocator's row halo and end 0.54 um short of the die's edge.
  variable north_halo 1.080
  variable north_rows 6
  variable north_margin 0.540
  variable north_gap [expr {$north_halo + 0.27 * $north_rows + $north_margin}]
  # The allocator stands under the north gap, where release 1.0 put its
  # north edge, so the core pins above it stay.
  variable alloc_x 25.488
  variable alloc_y [expr {$die_height - $north_gap - $alloc_height}]
  variable joint 6.210
  # The slices stand a joint below the allocator. The south channel takes
  # the height that the shorter allocator leaves: it held release 1.0's
  # tightest routing (the enqueue bus and the scan nets).
  variable slice_y [expr {$alloc_y - $joint - $slice_height}]
  variable south_channel $slice_y
  # Channels between slices hold rows for the buffers of the allocator's
  # scan and clock nets on their way north; at most 12 um. The slices stand
  # centred under the allocator, so the middle channel, where the clock
  # trunk rises, stays where it was, and the columns west and east of the
  # slices widen by what the narrower slices leave.
  variable slice_channel 11.664
  variable slice_x0 [expr {$alloc_x + ($alloc_width - 4 * $slice_width - 3 * $slice_channel) / 2}]
  variable reduced_width [format %.3f [expr {floor(0.95 * $die_width / 0.432) * 0.432}]]

  # The reduced outline keeps the origin and loses the east strip.
  if {[info exists ::env(TOP_OUTLINE)] && $::env(TOP_OUTLINE) eq "reduced"} {
    set die_width $reduced_width
  }

  # partition power straps, shared by the grids and the pin scripts
  variable strap_m5_width 0.120
  variable strap_m5_spacing 0.072
  variable strap_m5_pitch 5.400
  variable strap_m5_offset 0.300
}

# Lower left corner of slice s in the top.
proc geometry::slice_origin {s} {
  variable slice_x0
  variable slice_width
  variable slice_channel
  variable slice_y
  return [list [format %.3f [expr {$slice_x0 + $s * ($slice_width + $slice_channel)}]] [format %.3f $slice_y]]
}

proc geometry::alloc_origin {} {
  variable alloc_x
  variable alloc_y
  return [list $alloc_x $alloc_y]
}

# Die and core boxes of a level, as the flow's DIE_AREA and CORE_AREA want them.
proc geometry::areas {level} {
  variable part_inset_x
  variable part_inset_y
  switch $level {
    rxq_slice {
      variable slice_width
      variable slice_height
      set width $slice_width
      set height $slice_height
      set core [list $part_inset_x $part_inset_y \
        [expr {$width - $part_inset_x}] [expr {$height - $part_inset_y}]]
    }
    rxq_alloc {
      variable alloc_width
      variable alloc_height
      set width $alloc_width
      set height $alloc_height
      set core [list $part_inset_x $part_inset_y \
        [expr {$width - $part_inset_x}] [expr {$height - $part_inset_y}]]
    }
    rxq {
      variable die_width
      variable die_height
      variable alloc_y
      variable alloc_height
      set width $die_width
      set height $die_height
      # The core takes in the rows of the north gap, for the port buffers,
      # and ends short of the east strip, so the top's logic fits the
      # reduced outline.
      variable reduced_width
      variable north_halo
      variable north_rows
      set core [list 1.080 1.080 [expr {$reduced_width - 1.080}] \
        [expr {$alloc_y + $alloc_height + $north_halo + 0.27 * $north_rows}]]
    }
  }
  set die [list 0 0 $width $height]
  return [list [join [lmap v $die {format %.3f $v}]] [join [lmap v $core {format %.3f $v}]]]
}

# Print DIE_AREA or CORE_AREA of a level for make, or the partition origins.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv level what
  if {$level eq "origins"} {
    puts [concat {*}[lmap s {0 1 2 3} {geometry::slice_origin $s}] [geometry::alloc_origin]]
  } else {
    lassign [geometry::areas $level] die core
    puts [expr {$what eq "die" ? $die : $core}]
  }
}
