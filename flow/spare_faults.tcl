# ============================================================================
# spare_faults.tcl : layout with one spare fault for the spare checks
# ============================================================================

read_db $::env(SPARE_FAULT_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare tie nets are dont_touch.
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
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
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { set design $inst }
  }
  if {$spare eq ""} { utl::error FLW 990 "no spare flop in $::env(SPARE_FAULT_INPUT)" }
  if {$design eq ""} { utl::error FLW 991 "no chained scan flop in $::env(SPARE_FAULT_INPUT)" }
  return [list $spare $design]
}

switch -- $::env(SPARE_FAULT) {
  west_groups {
    # Every group whose centre lies in the west third of the core is removed,
    # with the tie nets it leaves empty.
    set core [$block getCoreArea]
    set west_edge [expr {[$core xMin] + [$core dx] / 3.0}]
    set groups {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_g([0-9]{3})_} [$inst getName] -> group]} { dict lappend groups $group $inst }
    }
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
    if {!$removed} { utl::error FLW 992 "no spare group has its centre in the west third of the core" }
    puts [format "removed %d of %d spare groups (%d cells) west of x = %.1f um" \
      $removed [dict size $groups] $cells [expr {$west_edge / $dbu}]]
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
  default { utl::error FLW 993 "unknown SPARE_FAULT $::env(SPARE_FAULT)" }
}

write_db $::env(SPARE_FAULT_ODB)
