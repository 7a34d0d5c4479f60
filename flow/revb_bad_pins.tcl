# ============================================================================
# revb_bad_pins.tcl : Rev B layout with one pin or outline fault for the pin check
# ============================================================================

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_pin {bterm layer x0 y0 x1 y1} {
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

switch -- $::env(PIN_FAULT) {
  north_order {
    # The two westmost read port pins trade places.
    set north {}
    foreach bterm [$block getBTerms] {
      if {[string match rd_* [$bterm getName]]} { lappend north [list [lindex [pin_box $bterm] 1] $bterm] }
    }
    lassign [lsort -integer -index 0 $north] first second
    set first_box  [pin_box [lindex $first 1]]
    set second_box [pin_box [lindex $second 1]]
    move_pin [lindex $first 1] {*}$second_box
    move_pin [lindex $second 1] {*}$first_box
    puts "swapped [[lindex $first 1] getName] and [[lindex $second 1] getName]"
  }
  west_moved {
    # One segment pin moves 2.1 um north, half its pitch.
    set bterm [$block findBTerm {seg_data[0]}]
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    set step [expr {round(2.1 * $dbu)}]
    move_pin $bterm $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
    puts "moved [$bterm getName] by 2.1 um"
  }
  one_row_more {
    # One row more on top of the core: 3.93% lower instead of at least 4%.
    set top ""
    foreach row [$block getRows] {
      if {$top eq "" || [lindex [$row getOrigin] 1] > [lindex [$top getOrigin] 1]} { set top $row }
    }
    lassign [$top getOrigin] x y
    set height [[$top getSite] getHeight]
    set orient [expr {[$top getOrient] eq "R0" ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_FAULT [$top getSite] $x [expr {$y + $height}] $orient \
      [$top getDirection] [$top getSiteCount] [$top getSpacing]
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $height}]]
    puts "added a row at y [expr {double($y + $height) / $dbu}] um, core now [expr {double([[$block getCoreArea] dy]) / $dbu}] um high"
  }
  default { error "unknown PIN_FAULT $::env(PIN_FAULT)" }
}

write_db $::env(PIN_FAULT_ODB)
