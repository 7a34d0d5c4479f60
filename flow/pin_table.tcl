# ============================================================================
# pin_table.tcl : outline and pin tables of both revisions
# ============================================================================

# PIN_TABLE_BASE and PIN_TABLE_REVB name the two databases, PIN_TABLE_OUT
# the reStructuredText file of the tables.
foreach key {PIN_TABLE_BASE PIN_TABLE_REVB} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    error "$key names no readable database"
  }
}
if {![info exists ::env(PIN_TABLE_OUT)]} { error "PIN_TABLE_OUT names no output file" }

# ----------------------------------------------------------------------------
# Database reading
# ----------------------------------------------------------------------------
proc micron {value} { return [expr {double($value) / $::dbu}] }

proc box_list {box} {
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# Returns a dict: die, core, ports {name {direction layer edge box}} and
# supplies {net {{layer box} ...}}.
proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [box_list [$block getDieArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1

  set ports {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [box_list $box]]
      }
    }
    if {![llength $shapes]} { error "$file: port $name has no pin shape" }

    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies $name $shapes
      continue
    }
    if {[llength $shapes] != 1} { error "$file: port $name has [llength $shapes] pin shapes" }
    lassign [lindex $shapes 0] layer box
    lassign $box x0 y0 x1 y1
    if {$x0 == $die_x0} {
      set edge west
    } elseif {$x1 == $die_x1} {
      set edge east
    } elseif {$y0 == $die_y0} {
      set edge south
    } elseif {$y1 == $die_y1} {
      set edge north
    } else {
      error "$file: pin $name lies on no die edge"
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    dict set ports $name [list $direction $layer $edge $box]
  }
  return [dict create die $die core [box_list [$block getCoreArea]] ports $ports supplies $supplies]
}

set base [read_block $::env(PIN_TABLE_BASE)]
set revb [read_block $::env(PIN_TABLE_REVB)]

set names [lsort -dictionary [dict keys [dict get $base ports]]]
if {$names ne [lsort -dictionary [dict keys [dict get $revb ports]]]} {
  error "the two databases have different signal ports"
}

# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------
proc um {value} { return [format %.2f $value] }

proc list_table {widths header rows} {
  puts $::out ".. list-table::"
  puts $::out "   :header-rows: 1"
  puts $::out "   :widths: $widths"
  puts $::out ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $::out [string trimright [expr {$first ? "   * - $cell" : "     - $cell"}]]
      set first 0
    }
  }
  puts $::out ""
}

# Position along the edge: x on the north and south edges, y on the others
proc position {edge box} {
  lassign $box x0 y0 x1 y1
  if {$edge in {north south}} { return [expr {($x0 + $x1) / 2.0}] }
  return [expr {($y0 + $y1) / 2.0}]
}

# A bus name and its bits in order
proc bus_of {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { return [list $bus $bit] }
  return [list $name ""]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set out [open $::env(PIN_TABLE_OUT).tmp w]

set rows {}
foreach {label outline} [list Base $base "Rev B" $revb] {
  lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
  lappend rows [list $label \
    "[um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]]" \
    "[um [expr {$core_x1 - $core_x0}]] x [um [expr {$core_y1 - $core_y0}]]" \
    "([um $core_x0], [um $core_y0])" \
    "([um $core_x1], [um $core_y1])"]
}
list_table {12 22 22 22 22} {Revision "Die (um)" "Core (um)" "Core lower left (um)" "Core upper right (um)"} $rows

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
set groups {
  {Segment stream}     {^seg_}
  {Read port}          {^rd_}
  {AHB-Lite}           {^ahb_}
  {Done and interrupt} {^(done|irq)$}
  {Clocks and resets}  {^(gclk|grst_n|fclk|frst_n)$}
  {Test}               {^(test_mode|scan_en|scan_in|scan_out)}
}

# Bits of each bus
set buses {}
foreach name $names {
  lassign [bus_of $name] bus bit
  dict lappend buses $bus $name
}

set die_height_change [expr {[lindex [dict get $base die] 3] - [lindex [dict get $revb die] 3]}]
set rows {}
set placed {}
foreach {group pattern} $groups {
  set members {}
  dict for {bus bits} $buses {
    if {![regexp $pattern $bus]} continue
    set bits [lsort -dictionary $bits]
    lassign [dict get $base ports [lindex $bits 0]] direction layer edge box
    lappend members [list [position $edge $box] $bus $bits]
  }
  set first 1
  foreach member [lsort -real -index 0 $members] {
    lassign $member start bus bits
    lassign [dict get $base ports [lindex $bits 0]] direction layer edge
    set label $bus
    if {[llength $bits] > 1} { set label "$bus\[[lindex [bus_of [lindex $bits end]] 1]:0\]" }

    # Pins snap to the routing tracks, so neighbouring steps differ slightly.
    # A step over twice the smallest one starts a new run, as where the read
    # port moves to its second gap.
    set places {}
    foreach name $bits {
      lassign [dict get $base ports $name] - bit_layer bit_edge box
      if {$bit_layer ne $layer || $bit_edge ne $edge} { error "bus $bus spans layers or edges" }
      lappend places [list [lindex [bus_of $name] 1] [position $edge $box]]
    }
    set steps {}
    foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
      lappend steps [expr {abs([lindex $b 1] - [lindex $a 1])}]
    }
    set smallest [expr {[llength $steps] ? [tcl::mathfunc::min {*}$steps] : 0.0}]
    set runs {}
    set run [list [lindex $places 0]]
    foreach place [lrange $places 1 end] step $steps {
      if {$step > 2.0 * $smallest} {
        lappend runs $run
        set run {}
      }
      lappend run $place
    }
    lappend runs $run
    set parts {}
    set pitches {}
    foreach run $runs {
      if {[llength $run] == 1} {
        lappend parts [um [lindex $run 0 1]]
        continue
      }
      set text "[um [lindex $run 0 1]] to [um [lindex $run end 1]]"
      if {[llength $runs] > 1} { append text " (bits [lindex $run 0 0] to [lindex $run end 0])" }
      lappend parts $text
      lappend pitches [um [expr {abs([lindex $run end 1] - [lindex $run 0 1]) / ([llength $run] - 1)}]]
    }

    # Rev B against the base, pin by pin
    set moved {}
    foreach name $bits {
      lassign [dict get $base ports $name] - - - box
      lassign [dict get $revb ports $name] revb_direction revb_layer revb_edge revb_box
      if {$revb_layer ne $layer || $revb_edge ne $edge || $revb_direction ne $direction} {
        error "$name changes layer, edge or direction in Rev B"
      }
      lassign $box x0 y0 x1 y1
      lassign $revb_box rx0 ry0 rx1 ry1
      if {$edge eq "north"} {
        set y0 [expr {$y0 - $die_height_change}]
        set y1 [expr {$y1 - $die_height_change}]
      }
      set kept 1
      foreach a [list $x0 $y0 $x1 $y1] b [list $rx0 $ry0 $rx1 $ry1] {
        if {abs($a - $b) > 0.0005} { set kept 0 }
      }
      if {!$kept} {
        lappend moved "$name at ([um [expr {($rx0 + $rx1) / 2.0}]], [um [expr {($ry0 + $ry1) / 2.0}]])"
      }
    }
    if {[llength $moved]} {
      set revb_text "moved: [join $moved {, }]"
    } elseif {$edge eq "north"} {
      set revb_text "same x, on the new edge"
    } else {
      set revb_text "same"
    }

    lappend rows [list [expr {$first ? $group : ""}] $label $direction $edge $layer \
      [join $parts ", "] [join [lsort -unique $pitches] ", "] $revb_text]
    set first 0
    foreach name $bits { dict set placed $name 1 }
  }
}
foreach name $names {
  if {![dict exists $placed $name]} { error "port $name belongs to no interface group" }
}
list_table {14 16 6 7 9 28 8 12} \
  {Interface Port Direction Edge Layer "Base position (um)" "Pitch (um)" "Rev B"} $rows

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Full-height straps are summarized by pitch, any other piece is listed.
set rows {}
foreach net [lsort [dict keys [dict get $base supplies]]] {
  foreach {label outline} [list Base $base "Rev B" $revb] {
    if {![dict exists $outline supplies $net]} { error "$label has no supply pin $net" }
    set core_height [expr {[lindex [dict get $outline core] 3] - [lindex [dict get $outline core] 1]}]
    set straps {}
    set pieces {}
    set layers {}
    foreach shape [dict get $outline supplies $net] {
      lassign $shape layer box
      lassign $box x0 y0 x1 y1
      lappend layers $layer
      if {$y1 - $y0 >= $core_height} {
        lappend straps [list [expr {($x0 + $x1) / 2.0}] [expr {$x1 - $x0}] $y0 $y1]
      } else {
        lappend pieces "x [um [expr {($x0 + $x1) / 2.0}]], y [um $y0] to [um $y1]"
      }
    }
    set straps [lsort -real -index 0 $straps]
    set widths [lsort -unique -real [lmap strap $straps { um [lindex $strap 1] }]]
    set pitch ""
    if {[llength $straps] > 1} {
      set pitch [um [expr {([lindex $straps end 0] - [lindex $straps 0 0]) / ([llength $straps] - 1)}]]
    }
    set bottom [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 2 }]]
    set top    [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 3 }]]
    lappend rows [list $net $label [join [lsort -unique $layers] ", "] [llength $straps] [join $widths ", "] \
      "[um [lindex $straps 0 0]] to [um [lindex $straps end 0]]" $pitch \
      "[um $bottom] to [um $top]" [expr {[llength $pieces] ? [join $pieces "; "] : "none"}]]
  }
}
list_table {6 8 10 7 8 18 8 16 19} \
  {Net Revision Layer Straps "Width (um)" "Strap x (um)" "Pitch (um)" "Strap y (um)" "Other pieces"} $rows

# The file appears only once every table is complete.
close $out
file rename -force $::env(PIN_TABLE_OUT).tmp $::env(PIN_TABLE_OUT)
