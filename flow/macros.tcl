# ============================================================================
# macros.tcl : SRAM rows, orientations and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
set banks  {}
set stacks {}
set tables {}
set links  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      if {![regexp {u_bank([0-7])} $name -> index]} {
        utl::error FLW 911 "edge bank $name has no bank number"
      }
      dict set banks $index $inst
    }
    RM_IHPSG13_1P_64x64_c2_bm_bist {
      if {![regexp {u_lane[^0-9]*([0-9]).*u_stack_(lo|hi)} $name -> lane half]} {
        utl::error FLW 912 "stack SRAM $name has no lane or half"
      }
      dict set stacks $lane $half $inst
    }
    RM_IHPSG13_2P_256x32_c2_bm_bist {
      if {![regexp {u_append_(even|odd)} $name -> parity]} {
        utl::error FLW 913 "tile table $name has no parity"
      }
      dict set tables $parity $inst
    }
    RM_IHPSG13_2P_512x16_c2_bm_bist {
      lappend links $inst
    }
  }
}
if {[dict size $banks] != 8 || [dict size $tables] != 2 || [llength $links] != 1 || [dict size $stacks] < 1} {
  utl::error FLW 914 "expected 8 edge banks, 2 tile tables, 1 link table and the lane stacks"
}

# ----------------------------------------------------------------------------
# Plan dimensions (um)
# ----------------------------------------------------------------------------
set bank_width    784.48
set bank_height   191.34
set stack_width   784.48
set stack_height  64.36
set table_width   702.83
set table_height  136.97

set halo          10.0
set band_channel  160.0
set pin_channel   60.0
set clock_gap     60.0
set west_strip    420.0
set lane_gap      60.0
set lane_reserve  100.0

# Global-route cells are 15 tracks of 0.48 um, counted from the die origin.
# A macro whose Metal2 pins end 0.5 um inside a cell leaves the rest of that
# cell free for pin access; a pin edge near the middle of a cell left half of
# it blocked and overflowed there.
set gcell         7.2
set pin_inset     0.5

# Placement grid: x on sites, y on the manufacturing grid, so that N1 stays
# flush with the north edge and N2 and N3 keep their halo exactly. ORFS sources
# this file inside a procedure, so the procedures find the core again.
proc core_origin {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] $dbu]
}

# Core y of the nearest pin edge at or below y that ends pin_inset into a
# global-route cell, for pins on a top edge (MX) or a bottom edge (R0).
proc pin_edge_below {y face} {
  upvar gcell gcell pin_inset pin_inset
  lassign [core_origin] core_x core_y dbu
  set target [expr {$face eq "up" ? $pin_inset : $gcell - $pin_inset}]
  set offset [expr {fmod($core_y + $y - $target, $gcell)}]
  if {$offset < 0} { set offset [expr {$offset + $gcell}] }
  return [expr {$y - $offset}]
}

proc place_on_grid {inst x y orient} {
  lassign [core_origin] core_x core_y dbu
  set grid_x 0.48
  set grid_y 0.005
  set x [expr {$grid_x * round($x / $grid_x)}]
  set y [expr {$grid_y * round($y / $grid_y)}]
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_x + $x) * $dbu)}] [expr {round(($core_y + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------
# N1 lies on the north core edge with its pins down, N2 mirrored with its pins
# up, and both face the N1/N2 channel. N3 abuts N2 back to back and faces the
# middle. Four equal gaps on N1 carry the read port pins down to the channel.
set north_gap [expr {($core_width - 3 * $bank_width) / 4.0}]
if {$north_gap < 40.0} {
  utl::error FLW 915 [format "north gaps of %.1f um are under 40 um" $north_gap]
}
# The channel and the N2/N3 halo grow by up to one route cell so that the
# pin edges of N2 and N3 fall on the route grid. N1 stays flush with the edge.
set n1_y [expr {$core_height - $bank_height}]
set n2_y [expr {[pin_edge_below [expr {$n1_y - $band_channel}] up] - $bank_height}]
set n3_y [pin_edge_below [expr {$n2_y - $halo - $bank_height}] down]
set band_channel [expr {$n1_y - $n2_y - $bank_height}]
set band_halo    [expr {$n2_y - $n3_y - $bank_height}]

for {set column 0} {$column < 3} {incr column} {
  set x [expr {$north_gap + $column * ($bank_width + $north_gap)}]
  place_on_grid [dict get $banks $column] $x $n1_y R0
  place_on_grid [dict get $banks [expr {$column + 3}]] $x $n2_y MX
}
place_on_grid [dict get $banks 6] $north_gap $n3_y R0
place_on_grid [dict get $banks 7] [expr {2 * $north_gap + $bank_width}] $n3_y R0

# The link table is taller than a bank. Its top stays at the top of N3, clear
# of bank 5 above, and its pin edge drops to the route grid below n3_y.
set link_height [expr {[[[lindex $links 0] getMaster] getHeight] / double($dbu)}]
set link_y [pin_edge_below [expr {$n3_y + $bank_height - $link_height}] down]
place_on_grid [lindex $links 0] [expr {3 * $north_gap + 2 * $bank_width}] $link_y R0

# ----------------------------------------------------------------------------
# South tile tables
# ----------------------------------------------------------------------------
# Both tables face their pins up, left and right of the gclk pin.
set middle_x [expr {$core_width / 2.0}]
place_on_grid [dict get $tables even] [expr {$middle_x - $clock_gap / 2.0 - $table_width}] 0.0 MX
place_on_grid [dict get $tables odd]  [expr {$middle_x + $clock_gap / 2.0}] 0.0 MX

# ----------------------------------------------------------------------------
# Lane stacks
# ----------------------------------------------------------------------------
# Each lane's two SRAMs face each other across the channel that holds the
# lane loop (upper R0 pins down, lower MX pins up). Only Metal5 crosses a
# stack SRAM, so logic left on its far side reaches the lane around the
# macro's end. The lower SRAM therefore sits on the tile-table pin channel,
# the upper one leaves a reserve under N3 for the wiring to the north gaps,
# and the lane channel takes the rest of the height, which Rev B narrows.
set middle_bottom [expr {$table_height + $pin_channel}]
set middle_top    [expr {$n3_y - $pin_channel}]
set lane_channel  [expr {$middle_top - $middle_bottom - $lane_reserve - 2 * $stack_height}]
if {$lane_channel < 150.0} {
  utl::error FLW 916 [format "lane channel of %.1f um is under 150 um" $lane_channel]
}
set lower_y [expr {[pin_edge_below [expr {$middle_bottom + $stack_height + $gcell}] up] - $stack_height}]
set upper_y [pin_edge_below [expr {$lower_y + $stack_height + $lane_channel}] down]
set lane_channel [expr {$upper_y - $lower_y - $stack_height}]

dict for {lane halves} $stacks {
  set x [expr {$west_strip + $lane * ($stack_width + $lane_gap)}]
  place_on_grid [dict get $halves hi] $x $upper_y R0
  place_on_grid [dict get $halves lo] $x $lower_y MX
}
utl::info FLW 917 [format "north gaps %.1f um, N1/N2 channel %.2f um, N2/N3 halo %.2f um, lane channel %.1f um" \
  $north_gap $band_channel $band_halo $lane_channel]

# ----------------------------------------------------------------------------
# Soft blockages at channel mouths
# ----------------------------------------------------------------------------
# The gaps beside the north banks carry the read port and all wiring between
# the middle and the N1/N2 channel. Soft blockages keep global placement from
# packing logic into them; legalization may still use them.
proc soft_blockage {x0 y0 x1 y1} {
  lassign [core_origin] core_x core_y dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]]
  $blockage setSoft
}

for {set column 0} {$column <= 3} {incr column} {
  set x0 [expr {$column * ($bank_width + $north_gap) + $halo}]
  set x1 [expr {$x0 + $north_gap - 2 * $halo}]
  soft_blockage $x0 $n1_y $x1 $core_height
  soft_blockage $x0 $n2_y $x1 [expr {$n2_y + $bank_height}]
  if {$column < 3} {
    soft_blockage $x0 $n3_y $x1 [expr {$n3_y + $bank_height}]
  }
}

# Bank 5 faces its pins up, so a cell placed under it east of the link table
# reaches them only around the bank. That pocket is kept empty as well.
set link_right [expr {3 * $north_gap + 2 * $bank_width + [[[lindex $links 0] getMaster] getWidth] / double($dbu)}]
soft_blockage [expr {$link_right + $halo}] $n3_y [expr {$core_width - $halo}] [expr {$n3_y + $bank_height}]
