# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

# ORFS sources hooks inside a procedure, so the values that the procedures
# below share are declared global.
global core group_width group_height edge_keepout keepouts spare_search spare_reach cover_points

source [file join [file dirname [info script]] spare_mix.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------
# Groups stand on a checkerboard of 170 um, whose points lie within 170 um
# (Manhattan) of any point of the core. The 30 um left of the 200 um rule
# covers legalization and the cells that later stages add.
set spare_pitch      [expr {170.0 * $dbu}]
set spare_reach      [expr {170.0 * $dbu}]
set spare_row_width  [expr {34.0 * $dbu}]
set spare_search     [expr {5.0 * $dbu}]
set spare_bin        [expr {10.0 * $dbu}]

# Keep-outs: the macro halo of 10 um, the SRAM pin row 20 um past it on the
# pin edge, the trunk buffers, and the port buffers along the core edge
set macro_halo    [expr {10.0 * $dbu}]
set pin_row       [expr {20.0 * $dbu}]
set trunk_keepout [expr {30.0 * $dbu}]
set edge_keepout  [expr {20.0 * $dbu}]

# ----------------------------------------------------------------------------
# Group outline
# ----------------------------------------------------------------------------
# Cells of one group in placement order, filled into rows of 40 um
set group_cells {}
dict for {master_name count} $spare_mix {
  set role [dict get $spare_roles $master_name]
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $role$index $master_name]
  }
}

set high_inputs 0
set low_inputs  0
foreach cell $group_cells {
  lassign $cell role master_name
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set high_pins [expr {[dict exists $spare_high_pins $master_name] ? [dict get $spare_high_pins $master_name] : {}}]
    if {[$mterm getName] in $high_pins} { incr high_inputs } else { incr low_inputs }
  }
}
set low_ties  [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} {
  lappend group_cells [list tielo$index [lindex $spare_tie_low 0]]
}
for {set index 0} {$index < $high_ties} {incr index} {
  lappend group_cells [list tiehi$index [lindex $spare_tie_high 0]]
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set offsets {}
set x 0
set row 0
foreach cell $group_cells {
  set width [[$db findMaster [lindex $cell 1]] getWidth]
  if {$x > 0 && $x + $width > $spare_row_width} {
    set x 0
    incr row
  }
  lappend offsets [list $x [expr {$row * $row_height}]]
  incr x $width
}
set group_width  $spare_row_width
set group_height [expr {($row + 1) * $row_height}]

# ----------------------------------------------------------------------------
# Keep-out boxes
# ----------------------------------------------------------------------------
# The pin edge of an SRAM is the edge nearest to its signal pins.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set gaps {south 0 north 0 west 0 east 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    dict incr gaps [lindex [lsort -stride 2 -index 1 -integer [list \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
      west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}]]] 0]
  }
  set pin_edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]
  set x0 [expr {[$box xMin] - $macro_halo - ($pin_edge eq "west"  ? $pin_row : 0)}]
  set y0 [expr {[$box yMin] - $macro_halo - ($pin_edge eq "south" ? $pin_row : 0)}]
  set x1 [expr {[$box xMax] + $macro_halo + ($pin_edge eq "east"  ? $pin_row : 0)}]
  set y1 [expr {[$box yMax] + $macro_halo + ($pin_edge eq "north" ? $pin_row : 0)}]
  lappend keepouts [list $x0 $y0 $x1 $y1]
}

# Soft blockages only steer global placement, so groups may stand on them.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Trunk buffers as flow/cts.tcl places them: at the gclk pin, at the core
# centre, at the register centroid of each quadrant and midway between the
# two taps of each half. The trunk's wires run on Metal4 and Metal5, above
# the cells.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box  [lindex [[lindex [[$block findBTerm gclk] getBPins] 0] getBoxes] 0]
set trunk_points [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]] \
                       [list $centre_x $centre_y]]
set quadrant_sums {}
foreach iterm [[[$block findBTerm gclk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *lgcp* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  if {![dict exists $quadrant_sums $quadrant]} { dict set quadrant_sums $quadrant {0 0 0} }
  lassign [dict get $quadrant_sums $quadrant] sum_x sum_y count
  dict set quadrant_sums $quadrant [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}
foreach half {w e} {
  set taps {}
  foreach side {s n} {
    if {![dict exists $quadrant_sums $side$half]} continue
    lassign [dict get $quadrant_sums $side$half] sum_x sum_y count
    lappend taps [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  lappend trunk_points {*}$taps
  if {[llength $taps] == 2} {
    lappend trunk_points [list [expr {([lindex $taps 0 0] + [lindex $taps 1 0]) / 2}] \
                               [expr {([lindex $taps 0 1] + [lindex $taps 1 1]) / 2}]]
  }
}
foreach point $trunk_points {
  lassign $point x y
  lappend keepouts [list [expr {$x - $trunk_keepout}] [expr {$y - $trunk_keepout}] \
                         [expr {$x + $trunk_keepout}] [expr {$y + $trunk_keepout}]]
}

# A group centred at (x, y) must lie inside the core less the edge keep-out
# and clear of every keep-out box.
proc spare_group_free {x y} {
  global core group_width group_height edge_keepout keepouts
  set x0 [expr {$x - $group_width / 2}]
  set y0 [expr {$y - $group_height / 2}]
  set x1 [expr {$x0 + $group_width}]
  set y1 [expr {$y0 + $group_height}]
  if {$x0 < [$core xMin] + $edge_keepout || $x1 > [$core xMax] - $edge_keepout} { return 0 }
  if {$y0 < [$core yMin] + $edge_keepout || $y1 > [$core yMax] - $edge_keepout} { return 0 }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# The free centre nearest to (x, y) within a Manhattan radius, searched on a
# 10 um grid in rings of growing distance, or an empty list
proc spare_free_near {x y radius} {
  global spare_search
  set steps [expr {int($radius / $spare_search)}]
  for {set ring 0} {$ring <= $steps} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set dy [expr {$ring - abs($dx)}]
      foreach sign [expr {$dy ? {1 -1} : {1}}] {
        set px [expr {$x + $dx * $spare_search}]
        set py [expr {$y + $sign * $dy * $spare_search}]
        if {[spare_group_free $px $py]} { return [list [expr {round($px)}] [expr {round($py)}]] }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Area to cover
# ----------------------------------------------------------------------------
# Every place where a standard cell can stand, in bins of 10 um: the core off
# the SRAMs with their halo and off hard blockages. The repair adds buffers
# where global placement left no cell, so the cover does not follow the
# placement.
set hard_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend hard_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                           [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cover_points {}
for {set y [expr {[$core yMin] + $spare_bin / 2}]} {$y < [$core yMax]} {set y [expr {$y + $spare_bin}]} {
  for {set x [expr {[$core xMin] + $spare_bin / 2}]} {$x < [$core xMax]} {set x [expr {$x + $spare_bin}]} {
    set placeable 1
    foreach box $hard_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set placeable 0
        break
      }
    }
    if {$placeable} { lappend cover_points [list $x $y] }
  }
}

proc spare_uncovered {centres reach} {
  global cover_points
  set uncovered {}
  foreach point $cover_points {
    lassign $point x y
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} { lappend uncovered [list $x $y $nearest] }
  }
  return $uncovered
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------
# Checkerboard points, each moved to the nearest free place within half a
# pitch or dropped
set centres {}
set half_pitch [expr {$spare_pitch / 2}]
for {set row 0} {[$core yMin] + $half_pitch + $row * $spare_pitch < [$core yMax] + $half_pitch} {incr row} {
  set y [expr {[$core yMin] + $half_pitch + $row * $spare_pitch}]
  for {set column [expr {$row % 2}]} {[$core xMin] + $half_pitch + $column * $spare_pitch < [$core xMax] + $half_pitch} {incr column 2} {
    set x [expr {[$core xMin] + $half_pitch + $column * $spare_pitch}]
    set x [expr {min($x, [$core xMax] - $edge_keepout - $group_width / 2)}]
    set y_inside [expr {min($y, [$core yMax] - $edge_keepout - $group_height / 2)}]
    set centre [spare_free_near $x $y_inside $half_pitch]
    if {[llength $centre]} { lappend centres $centre }
  }
}
set lattice_groups [llength $centres]

# Places left out of reach get a group at the free place nearest to the
# centroid of the uncovered places around the farthest one.
proc spare_add_group {uncovered reach} {
  set farthest [lindex [lsort -real -decreasing -index 2 $uncovered] 0]
  lassign $farthest far_x far_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach point $uncovered {
    lassign $point x y
    if {abs($x - $far_x) + abs($y - $far_y) > $reach} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set centre [spare_free_near [expr {$sum_x / $count}] [expr {$sum_y / $count}] $reach]
  if {![llength $centre] || abs([lindex $centre 0] - $far_x) + abs([lindex $centre 1] - $far_y) > $reach} {
    set centre [spare_free_near $far_x $far_y $reach]
  }
  return $centre
}

# A place with no free place for a group within reach is reported and left to
# the cover check of the final layout.
set uncovered [spare_uncovered $centres $spare_reach]
set unreachable {}
while {[llength $uncovered]} {
  set centre [spare_add_group $uncovered $spare_reach]
  if {[llength $centre]} {
    lappend centres $centre
    lassign $centre centre_x centre_y
  } else {
    lassign [lindex [lsort -real -decreasing -index 2 $uncovered] 0] centre_x centre_y
    lappend unreachable [list $centre_x $centre_y]
  }
  set uncovered [lmap point $uncovered {
    if {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) <= $spare_reach} continue
    set point
  }]
}
set cover_groups [expr {[llength $centres] - $lattice_groups}]

# Rev B keeps the base's groups. Any beyond what its outline needs go to the
# places farthest from a group.
set existing_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} { lappend existing_groups $prefix }
}
set existing_groups [lsort -unique $existing_groups]
if {[llength $existing_groups]} {
  if {[llength $centres] > [llength $existing_groups]} {
    utl::error FLW 982 "[llength $centres] spare groups needed, [llength $existing_groups] in the netlist"
  }
  while {[llength $centres] < [llength $existing_groups]} {
    lappend centres [spare_add_group [spare_uncovered $centres -1] $spare_reach]
  }
}

set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# ----------------------------------------------------------------------------
# Place or move the groups
# ----------------------------------------------------------------------------
proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  return R0
}

proc spare_place {inst x y} {
  set site_x [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set core [[ord::get_db_block] getCoreArea]
  set site_width  [$site_x getWidth]
  set site_height [$site_x getHeight]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $site_height) * $site_height}]
  $inst setOrient [spare_row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set created 0
set moved   0
set group 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set origin_x [expr {$centre_x - $group_width / 2}]
  set origin_y [expr {$centre_y - $group_height / 2}]
  set prefix [format "spare_g%03d" $group]
  set tie_loads {low 0 high 0}
  foreach cell $group_cells offset $offsets {
    lassign $cell role master_name
    set name ${prefix}_$role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[llength $existing_groups]} { utl::error FLW 983 "spare $name missing from the netlist" }
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      incr created
    } else {
      $inst setDoNotTouch 0
      incr moved
    }
    spare_place $inst [expr {$origin_x + [lindex $offset 0]}] [expr {$origin_y + [lindex $offset 1]}]
    if {[string match tie* $role] || [llength $existing_groups]} continue

    # Inputs tied in turn, eight to a tie cell
    set high_pins [expr {[dict exists $spare_high_pins $master_name] ? [dict get $spare_high_pins $master_name] : {}}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set level [expr {[$mterm getName] in $high_pins ? "high" : "low"}]
      set load [dict get $tie_loads $level]
      set tie_index [expr {$load / $spare_tie_fanout}]
      set net_name ${prefix}_[expr {$level eq "high" ? "hi" : "lo"}]$tie_index
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
      $iterm connect $net
      dict set tie_loads $level [expr {$load + 1}]
    }
  }

  # Tie outputs
  if {![llength $existing_groups]} {
    foreach level {low high} tie [list $spare_tie_low $spare_tie_high] short {lo hi} {
      lassign $tie master_name pin
      set count [expr {([dict get $tie_loads $level] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
      for {set index 0} {$index < $count} {incr index} {
        [[$block findInst ${prefix}_tie$short$index] findITerm $pin] connect [$block findNet ${prefix}_$short$index]
      }
    }
  }

  incr group
}

# Gates, tie cells and tie nets are held, flops left free for the tree
# builder, which stops on a dont_touch flop. global_connect skips a dont_touch
# cell, so the supplies are joined first.
set spare_insts [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
foreach inst $spare_insts { $inst setDoNotTouch 0 }
global_connect
foreach inst $spare_insts {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

utl::info FLW 980 [format "spare groups: %d (%d on the %.0f um checkerboard, %d added for cover, %d beyond the cover), %d cells placed, %d moved, %d places out of reach" \
  [llength $centres] $lattice_groups [expr {$spare_pitch / $dbu}] $cover_groups \
  [expr {[llength $centres] - $lattice_groups - $cover_groups}] $created $moved [llength $unreachable]]
foreach point $unreachable {
  utl::warn FLW 984 [format "(%.1f, %.1f) um out of reach of a free place for a group" \
    [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]]
}
