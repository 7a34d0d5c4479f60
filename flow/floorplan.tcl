# ============================================================================
# floorplan.tcl : scan flop swap and core outline from cell area
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop takes its scan twin here, before rows and grid exist, because
# scan_replace crashes on this kit once the power grid is built.
scan_replace

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr flops
  } elseif {![string match *slgcp* [$master getName]]} {
    lappend plain_flops "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 901 "flops left without scan: [join [lrange $plain_flops 0 9] {, }]"
}
utl::info FLW 902 "scan flops: $flops"

# Spare groups
# Rev B's netlist holds the base's spares, which drive nothing, so they are
# held here against the dead-logic removal, tie fanout repair and buffer
# removal that follow. flow/spares.tcl frees the flops again for the tree.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
  incr spares
}
if {$spares} { utl::info FLW 904 "spare cells held: $spares" }

# Test pins
# The flow leaves test_mode and scan_en free, so that repair buffers the scan
# enable and the shift paths get hold repair. Sign-off holds both static in
# every mode, so paths from the two ports are not timed at the functional
# clock here.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization  $::env(BLOCK_UTILIZATION)
set aspect_ratio $::env(BLOCK_ASPECT_RATIO)
set height_scale $::env(BLOCK_HEIGHT_SCALE)

# Width and height are rounded to whole sites and rows. Rev B keeps the width
# and takes only the height factor.
set site_width 0.48
set row_height 3.78
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width * $height_scale / $row_height)}]

# Rev B starts from the signed-off netlist, whose tree and repair buffers would
# widen the outline, so it passes the base core size (width height) instead.
# Its height is rounded down to whole rows, so that the rasterizer gets at
# least the 4% it was promised.
if {[info exists ::env(BLOCK_CORE_SIZE)] && $::env(BLOCK_CORE_SIZE) ne ""} {
  lassign $::env(BLOCK_CORE_SIZE) core_width base_height
  set core_height [expr {$row_height * floor($base_height * $height_scale / $row_height)}]
}

set margin_x [expr {$site_width * round($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * round($::env(CORE_MARGIN) / $row_height)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 903 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
