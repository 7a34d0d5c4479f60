# ============================================================================
# spare_faults.tcl : layout with one spare fault for the spare checks
# ============================================================================

read_db $::env(SPARE_FAULT_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Spare cells and their tie nets are dont_touch, so both are released before
# an edit.
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g([0-9]{3})_} [$inst getName] -> group]} { dict lappend groups $group $inst }
  }
  if {![dict size $groups]} { utl::error FLW 990 "no spare group in $::env(SPARE_FAULT_INPUT)" }
  return $groups
}

proc first_group {} {
  set groups [spare_groups]
  return [dict get $groups [lindex [lsort [dict keys $groups]] 0]]
}

proc is_tie {inst} { return [string match sg13g2_tie* [[$inst getMaster] getName]] }

proc first_gate {insts} {
  foreach inst $insts {
    if {![is_tie $inst]} { return $inst }
  }
  utl::error FLW 991 "spare group without a gate"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
  }
  return $inputs
}

proc group_box {insts} {
  set box [[lindex $insts 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc shift {insts dx dy} {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
}

# The first spare flop, and the first scan flop of the design whose scan
# input a chain drives rather than a tie cell
proc pick_flops {} {
  set spare  ""
  set design ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      if {$spare eq ""} { set spare $inst }
      continue
    }
    if {$design ne ""} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_tie [$iterm getInst]]} { set tied 1 }
    }
    if {!$tied} { set design $inst }
  }
  if {$spare eq ""} { utl::error FLW 992 "no spare flop in $::env(SPARE_FAULT_INPUT)" }
  if {$design eq ""} { utl::error FLW 993 "no chained scan flop in $::env(SPARE_FAULT_INPUT)" }
  return [list $spare $design]
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
switch -- $::env(SPARE_FAULT) {
  west_groups {
    # Every group whose centre lies in the west third of the core is removed,
    # with the tie nets it leaves empty.
    set west_edge [expr {[$core xMin] + [$core dx] / 3.0}]
    set groups  [spare_groups]
    set removed 0
    set cells   0
    dict for {group insts} $groups {
      set sum_x 0.0
      foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      }
      if {$sum_x / [llength $insts] >= $west_edge} continue
      set nets {}
      foreach inst $insts {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
        }
      }
      foreach net [dict values $nets] { $net setDoNotTouch 0 }
      foreach inst $insts {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
      }
      foreach net [dict values $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
      incr removed
    }
    if {!$removed} { utl::error FLW 994 "no spare group has its centre in the west third of the core" }
    puts [format "removed %d of %d spare groups (%d cells) west of x = %.1f um" \
      $removed [dict size $groups] $cells [expr {$west_edge / $dbu}]]
  }
  member_missing {
    set inst [first_gate [first_group]]
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    puts "removed $name"
  }
  member_far {
    set inst [first_gate [first_group]]
    set step [expr {round(50.0 * $dbu)}]
    set step [expr {[$core xMax] - [[$inst getBBox] xMax] > $step ? $step : -$step}]
    shift [list $inst] $step 0
    puts "moved [$inst getName] by [expr {$step / $dbu}] um"
  }
  tie_overload {
    # Inputs of the group move onto its first tie net until it holds nine.
    set insts [first_group]
    set target ""
    foreach inst $insts {
      if {[is_tie $inst] && $target eq ""} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set target [$iterm getNet] }
        }
      }
    }
    if {$target eq ""} { utl::error FLW 995 "no tie net in the first spare group" }
    foreach inst $insts {
      if {[is_tie $inst]} continue
      foreach iterm [signal_inputs $inst] {
        set loads 0
        foreach load [$target getITerms] { if {[$load isInputSignal]} { incr loads } }
        if {$loads > 8} break
        if {[$iterm getNet] ne $target} { reconnect $iterm $target }
      }
    }
    set loads 0
    foreach load [$target getITerms] { if {[$load isInputSignal]} { incr loads } }
    puts "[$target getName] now holds $loads inputs"
  }
  input_untied {
    set iterm [lindex [signal_inputs [first_gate [first_group]]] 0]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    puts "disconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  group_in_halo {
    # The first group moves to 5 um east of the first macro, level with its
    # centre.
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && $macro eq ""} { set macro $inst }
    }
    set insts [first_group]
    lassign [group_box $insts] x0 y0 x1 y1
    set macro_box [$macro getBBox]
    set dx [expr {[$macro_box xMax] + round(5.0 * $dbu) - $x0}]
    set dy [expr {([$macro_box yMin] + [$macro_box yMax]) / 2 - $y0}]
    shift $insts $dx $dy
    puts "moved the group of [[lindex $insts 0] getName] next to [$macro getName]"
  }
  group_on_blockage {
    # The design has soft blockages only, which a group may stand on, so a
    # hard one is laid under the first group.
    set insts [first_group]
    lassign [group_box $insts] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts "laid a hard blockage under the group of [[lindex $insts 0] getName]"
  }
  flop_on_chain {
    # A spare flop is put on a chain ahead of a scan flop of the design.
    lassign [pick_flops] spare design
    set chain_net [[$design findITerm SCD] getNet]
    set link [odb::dbNet_create $block spare_fault_link]
    reconnect [$spare findITerm SCD] $chain_net
    reconnect [$spare findITerm Q] $link
    reconnect [$design findITerm SCD] $link
    puts "[$spare getName] put on the chain ahead of [$design getName]"
  }
  flop_on_clock {
    lassign [pick_flops] spare design
    reconnect [$spare findITerm CLK] [[$design findITerm CLK] getNet]
    puts "[$spare getName] clocked with [$design getName]"
  }
  flop_on_enable {
    lassign [pick_flops] spare design
    reconnect [$spare findITerm SCE] [[$design findITerm SCE] getNet]
    puts "[$spare getName] shares the scan enable of [$design getName]"
  }
  default { utl::error FLW 997 "unknown SPARE_FAULT $::env(SPARE_FAULT)" }
}

write_db $::env(SPARE_FAULT_ODB)
