# ============================================================================
# check_spares.tcl : spare group count, shape, ties and cover
# ============================================================================

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# The specification's limits, in um and tie inputs
set group_radius   40.0
set macro_halo     10.0
set cover_distance 200.0
set tie_fanout     8

# ----------------------------------------------------------------------------
# Group mix
# ----------------------------------------------------------------------------
set mix_file [file join [file dirname [file normalize [info script]]] spare_mix.tcl]
if {[file exists $mix_file]} {
  source $mix_file
} else {
  set spare_mix {
    sg13g2_sdfrbpq_1 2
    sg13g2_mux2_2    1
    sg13g2_inv_4     2
    sg13g2_nand2_2   2
    sg13g2_nor2_2    2
    sg13g2_a21oi_2   1
    sg13g2_o21ai_1   1
    sg13g2_xor2_1    1
    sg13g2_buf_4     2
  }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Group membership is the spare_g<NNN>_ prefix of the instance name.
proc census {block} {
  set groups  {}
  set masters {}
  set strays  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_g([0-9]{3})_.+} $name -> group]} {
      lappend strays $name
      continue
    }
    dict lappend groups $group $inst
    dict incr masters [[$inst getMaster] getName]
  }
  return [list $groups $masters $strays]
}

set reference ""
if {[info exists ::env(SPARES_REFERENCE_ODB)] && $::env(SPARES_REFERENCE_ODB) ne ""} {
  set reference $::env(SPARES_REFERENCE_ODB)
  if {![file readable $reference]} {
    puts "FAIL: reference database $reference cannot be read"
    puts "CHECK FAIL (1)"
    exit 1
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference
  lassign [census [[$reference_db getChip] getBlock]] reference_groups reference_masters
}

read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [census $block] groups masters strays

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc is_tie {inst} { return [string match sg13g2_tie* [[$inst getMaster] getName]] }

set rows {}
proc figure {name value {bound -} {passed ""}} {
  set result [expr {$passed eq "" ? "-" : ($passed ? "pass" : "FAIL")}]
  lappend ::rows [format "%-44s %10s  %-12s %s" $name $value $bound $result]
}

if {[llength $strays]} {
  fail "[llength $strays] spare cells outside the spare_g<NNN>_ naming, first [lindex $strays 0]"
}
if {![dict size $groups]} {
  fail "no spare groups: no instance is named spare_g<NNN>_*"
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set spare_count 0
dict for {master count} $masters { incr spare_count $count }
if {$reference eq ""} {
  figure "groups" [dict size $groups] ">= 1" [expr {[dict size $groups] > 0}]
  figure "spare cells" $spare_count
  foreach master [lsort [dict keys $masters]] {
    figure "spare cells $master" [dict get $masters $master]
  }
} else {
  set same [expr {[dict size $groups] == [dict size $reference_groups]}]
  figure "groups" [dict size $groups] "= [dict size $reference_groups]" $same
  if {!$same} { fail "[dict size $groups] spare groups, the reference holds [dict size $reference_groups]" }
  figure "spare cells" $spare_count
  foreach master [lsort -unique [concat [dict keys $masters] [dict keys $reference_masters]]] {
    set count    [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    set expected [expr {[dict exists $reference_masters $master] ? [dict get $reference_masters $master] : 0}]
    figure "spare cells $master" $count "= $expected" [expr {$count == $expected}]
    if {$count != $expected} { fail "$count spare cells of $master, the reference holds $expected" }
  }
}

# ----------------------------------------------------------------------------
# Groups: mix and compactness
# ----------------------------------------------------------------------------
# The centre of a group is the mean of its members' centres, tie cells
# included.
set complete     {}
set incomplete   {}
set unplaced     {}
set widest       0.0
set widest_group ""
dict for {group insts} $groups {
  set counts {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]

  set missing {}
  dict for {master count} $spare_mix {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found < $count} { lappend missing "$master $found of $count" }
  }
  if {[llength $missing]} {
    lappend incomplete "g$group ([join $missing {, }])"
  } else {
    lappend complete [list $centre_x $centre_y]
  }

  foreach inst $insts {
    lassign [centre $inst] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    if {$distance > $widest} {
      set widest $distance
      set widest_group "[$inst getName] of g$group"
    }
  }
}

figure "incomplete groups" [llength $incomplete] "0" [expr {![llength $incomplete]}]
if {[llength $incomplete]} {
  fail "[llength $incomplete] groups lack part of the mix, first [lindex $incomplete 0]"
}
figure "unplaced spare cells" [llength $unplaced] "0" [expr {![llength $unplaced]}]
if {[llength $unplaced]} { fail "[llength $unplaced] spare cells are not placed, first [lindex $unplaced 0]" }
figure "largest member distance to its centre (um)" [format %.1f $widest] "<= $group_radius" \
  [expr {$widest <= $group_radius}]
if {$widest > $group_radius} {
  fail [format "%s lies %.1f um from its group centre" $widest_group $widest]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getName] [$inst getBBox]] }
}
set in_halo   {}
set blocked   {hard {} soft {}}
set blockages [$block getBlockages]
dict for {group insts} $groups {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      lassign $macro macro_name macro_box
      if {[overlaps $box [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
                         [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]} {
        lappend in_halo "[$inst getName] near $macro_name"
        break
      }
    }
    # A cell on a hard and a soft blockage at once counts as on the hard one.
    set kind ""
    foreach blockage $blockages {
      set blockage_box [$blockage getBBox]
      if {![overlaps $box [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]} continue
      if {![$blockage isSoft]} {
        set kind hard
        break
      }
      set kind soft
    }
    if {$kind ne ""} { dict lappend blocked $kind [$inst getName] }
  }
}
figure "spare cells inside a macro halo" [llength $in_halo] "0" [expr {![llength $in_halo]}]
if {[llength $in_halo]} { fail "[llength $in_halo] spare cells inside a macro halo, first [lindex $in_halo 0]" }
# Soft blockages only steer global placement, and the spare stage may place a
# group on one, so they are reported without a limit.
set names [dict get $blocked hard]
figure "spare cells on a hard placement blockage" [llength $names] "0" [expr {![llength $names]}]
if {[llength $names]} { fail "[llength $names] spare cells on a hard placement blockage, first [lindex $names 0]" }
figure "spare cells on a soft placement blockage" [llength [dict get $blocked soft]]

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
set largest_fanout 0
set crowded        {}
set untied         {}
dict for {group insts} $groups {
  foreach inst $insts {
    if {[is_tie $inst]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} { incr loads }
        }
        if {$loads > $largest_fanout} { set largest_fanout $loads }
        if {$loads > $tie_fanout} { lappend crowded "[$inst getName] ($loads)" }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          set other [$driver getInst]
          if {[$driver isOutputSignal] && [is_tie $other] && [string match spare_* [$other getName]]} { set tied 1 }
        }
      }
      if {!$tied} { lappend untied "[$inst getName]/[$mterm getName]" }
    }
  }
}
figure "largest tie fanout" $largest_fanout "<= $tie_fanout" [expr {$largest_fanout <= $tie_fanout}]
if {[llength $crowded]} { fail "[llength $crowded] tie cells serve more than $tie_fanout inputs, first [lindex $crowded 0]" }
figure "spare inputs not held by a spare tie cell" [llength $untied] "0" [expr {![llength $untied]}]
if {[llength $untied]} { fail "[llength $untied] spare inputs are not tied, first [lindex $untied 0]" }

# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------
# Every standard cell of the design, macros, spares and physical-only cells
# aside, is measured to the nearest complete group.
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[physical_only $master]} { dict set physical [$master getName] 1 }
  }
}

set cells          0
set unplaced_cells 0
set farthest       -1.0
set far_cell       ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $physical [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced_cells
    continue
  }
  incr cells
  if {![llength $complete]} continue
  lassign [centre $inst] x y
  set nearest Inf
  foreach point $complete {
    lassign $point centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [list [$inst getName] $x $y]
  }
}

figure "design cells measured" $cells
figure "unplaced design cells" $unplaced_cells "0" [expr {!$unplaced_cells}]
if {$unplaced_cells} { fail "$unplaced_cells standard cells of the design are not placed" }
if {![llength $complete]} {
  figure "largest distance to a complete group (um)" "none" "<= $cover_distance" 0
  fail "no complete spare group to measure the cover against"
} else {
  set farthest [expr {$farthest / $dbu}]
  figure "largest distance to a complete group (um)" [format %.1f $farthest] "<= $cover_distance" \
    [expr {$farthest <= $cover_distance}]
  lassign $far_cell far_name far_x far_y
  puts [format "farthest cell %s at (%.1f, %.1f) um, %.1f um from a complete group" \
    $far_name [expr {$far_x / $dbu}] [expr {$far_y / $dbu}] $farthest]
  if {$farthest > $cover_distance} {
    fail [format "%s lies %.1f um from the nearest complete spare group" $far_name $farthest]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%-44s %10s  %-12s %s" figure value limit result]
foreach row $rows { puts $row }
if {$::failures} {
  puts "CHECK FAIL ($::failures)"
} else {
  puts "CHECK PASS"
}
