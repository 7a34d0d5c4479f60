# ============================================================================
# check_pins_revb.tcl : Rev B outline and pins against the base
# ============================================================================

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# The base is read into a database of its own, next to the Rev B layout.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(PINS_BASE_ODB)
set base [[$base_db getChip] getBlock]
read_db $::env(PINS_ODB)
set revb [ord::get_db_block]
set dbu  [$revb getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Same width and origin, the core at least 4% lower, by less than one row more.
set row_height 3.78
foreach kind {Die Core} {
  set base_box [$base get${kind}Area]
  set revb_box [$revb get${kind}Area]
  foreach edge {xMin yMin xMax} {
    if {[$base_box $edge] != [$revb_box $edge]} {
      fail "[string tolower $kind] $edge [um [$revb_box $edge]] um, base [um [$base_box $edge]] um"
    }
  }
}
set base_core [$base getCoreArea]
set revb_core [$revb getCoreArea]
set planned_height [expr {0.96 * [um [$base_core dy]]}]
puts [format "core height %.2f um, base %.2f um, planned %.2f um" \
  [um [$revb_core dy]] [um [$base_core dy]] $planned_height]
set revb_height [um [$revb_core dy]]
if {$revb_height > $planned_height + 0.001 || $revb_height <= $planned_height - $row_height} {
  fail "core height $revb_height um is not 96% of the base's rounded down to a row"
}
set base_top [expr {[[$base getDieArea] yMax] - [$base_core yMax]}]
set revb_top [expr {[[$revb getDieArea] yMax] - [$revb_core yMax]}]
if {$base_top != $revb_top} { fail "north margin [um $revb_top] um, base [um $base_top] um" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_shape {block bterm} {
  set die [$block getDieArea]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { return {} }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge none
  }
  return [list $edge [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set pins [$bterm getName] [pin_shape $block $bterm]
  }
  return $pins
}

set base_pins [signal_pins $base]
set revb_pins [signal_pins $revb]
if {![dict size $base_pins]} { fail "the base has no signal pins" }
foreach name [dict keys $base_pins] {
  if {![dict exists $revb_pins $name]} { fail "port $name is missing" }
}
foreach name [dict keys $revb_pins] {
  if {![dict exists $base_pins $name]} { fail "port $name is not in the base" }
}

set north {}
set counts {}
dict for {name base_shape} $base_pins {
  if {![dict exists $revb_pins $name]} continue
  set revb_shape [dict get $revb_pins $name]
  if {![llength $revb_shape]} { fail "port $name is not placed"; continue }
  lassign $base_shape base_edge base_layer base_x0 base_y0 base_x1 base_y1
  lassign $revb_shape revb_edge revb_layer revb_x0 revb_y0 revb_x1 revb_y1
  dict incr counts $base_edge
  if {$revb_edge ne $base_edge} { fail "port $name on the $revb_edge edge, base $base_edge" }
  if {$revb_layer ne $base_layer} { fail "port $name on $revb_layer, base $base_layer" }
  if {$base_edge eq "north"} {
    # North pins keep x and size and sit on the new edge.
    if {$revb_x0 != $base_x0 || $revb_x1 != $base_x1} {
      fail "north port $name at x [um $revb_x0] um, base [um $base_x0] um"
    }
    if {$revb_y1 - $revb_y0 != $base_y1 - $base_y0} { fail "north port $name changed its depth" }
    lappend north [list $name $base_x0 $revb_x0]
  } elseif {[list $revb_x0 $revb_y0 $revb_x1 $revb_y1] ne [list $base_x0 $base_y0 $base_x1 $base_y1]} {
    fail "$base_edge port $name at ([um $revb_x0], [um $revb_y0]) um, base ([um $base_x0], [um $base_y0]) um"
  }
}

# North order from west to east
set base_order [lmap pin [lsort -integer -index 1 $north] { lindex $pin 0 }]
set revb_order [lmap pin [lsort -integer -index 2 $north] { lindex $pin 0 }]
for {set index 0} {$index < [llength $base_order]} {incr index} {
  if {[lindex $revb_order $index] ne [lindex $base_order $index]} {
    fail "north pin $index from the west is [lindex $revb_order $index], base [lindex $base_order $index]"
    break
  }
}

puts "pins compared: [join [lmap {edge count} $counts { list $edge $count }] {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$::failures} {
  puts "CHECK FAIL ($::failures)"
} else {
  puts "CHECK PASS"
}
