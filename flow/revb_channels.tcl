# ============================================================================
# revb_channels.tcl : channel widths and lane channel density
# ============================================================================

read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank([0-7])} $name -> bank]} {
    dict set boxes bank$bank [$inst getBBox]
  } elseif {[regexp {u_stack_(lo|hi)} $name -> half]} {
    dict set boxes stack_$half [$inst getBBox]
  } elseif {[regexp {u_append_even} $name]} {
    dict set boxes table [$inst getBBox]
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set north_gap    [um [expr {[[dict get $boxes bank1] xMin] - [[dict get $boxes bank0] xMax]}]]
set band_channel [um [expr {[[dict get $boxes bank0] yMin] - [[dict get $boxes bank3] yMax]}]]
set band_halo    [um [expr {[[dict get $boxes bank3] yMin] - [[dict get $boxes bank6] yMax]}]]
set under_n3     [um [expr {[[dict get $boxes bank6] yMin] - [[dict get $boxes stack_hi] yMax]}]]
set lane_channel [um [expr {[[dict get $boxes stack_hi] yMin] - [[dict get $boxes stack_lo] yMax]}]]
set table_channel [um [expr {[[dict get $boxes stack_lo] yMin] - [[dict get $boxes table] yMax]}]]
puts [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
puts [format "north gap %.2f um" $north_gap]
puts [format "N1/N2 channel %.2f um" $band_channel]
puts [format "N2/N3 halo %.2f um" $band_halo]
puts [format "N3 to upper stack %.2f um" $under_n3]
puts [format "lane channel %.2f um" $lane_channel]
puts [format "lower stack to tile tables %.2f um" $table_channel]

# ----------------------------------------------------------------------------
# Lane channel density
# ----------------------------------------------------------------------------
# Cell area over the channel between the stack SRAMs, inside their 10 um halo
# and across their width, counted by cell centre.
set halo [expr {round(10.0 * $dbu)}]
set x0 [[dict get $boxes stack_lo] xMin]
set x1 [[dict get $boxes stack_lo] xMax]
set y0 [expr {[[dict get $boxes stack_lo] yMax] + $halo}]
set y1 [expr {[[dict get $boxes stack_hi] yMin] - $halo}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
puts [format "lane channel density %.1f%% (%d cells, %.0f um2 over %.0f um2)" \
  [expr {100.0 * $cell_area / $area}] $cells $cell_area $area]
