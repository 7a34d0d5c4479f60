# ============================================================================
# check_floorplan.tcl : placement held to the floorplan and scan plan
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The start is the configured utilization over the height factor (Rev B 52%);
# tree, hold and repair buffers may add up to 8 points on top. Spare cells
# count as cells of the design here, and are also reported apart.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set start [expr {100.0 * $::env(BLOCK_UTILIZATION) / $::env(BLOCK_HEIGHT_SCALE)}]
set ratio [expr {double([$core dx]) / [$core dy]}]
set planned_ratio [expr {$::env(BLOCK_ASPECT_RATIO) / $::env(BLOCK_HEIGHT_SCALE)}]
puts [format "core %.1f x %.1f um, ratio %.3f, utilization %.1f%% (start %.1f%%)" \
  [um [$core dx]] [um [$core dy]] $ratio $utilization $start]
puts [format "spares %d cells, %.1f um2, utilization without them %.1f%%" \
  $spare_cells $spare_area [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]
if {$utilization < $start - 1.0 || $utilization > $start + 8.0} {
  fail [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization [expr {$start - 1.0}] [expr {$start + 8.0}]]
}
if {abs($ratio / $planned_ratio - 1.0) > 0.02} {
  fail [format "core ratio %.3f, planned %.3f" $ratio $planned_ratio]
}

# ----------------------------------------------------------------------------
# Macros: rows, orientations and channels
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank([0-7])} $name -> bank]} {
    set role bank$bank
  } elseif {[regexp {u_lane[^0-9]*([0-9]).*u_stack_(lo|hi)} $name -> lane half]} {
    set role stack_$half
  } elseif {[regexp {u_append_(even|odd)} $name -> parity]} {
    set role table_$parity
  } elseif {[string match *u_link_table* $name]} {
    set role link
  } else {
    fail "macro $name has no place in the plan"
    continue
  }
  dict lappend macros $role $inst
}

set planned_orient {bank0 R0 bank1 R0 bank2 R0 bank3 MX bank4 MX bank5 MX bank6 R0 bank7 R0
                    link R0 table_even MX table_odd MX stack_hi R0 stack_lo MX}
dict for {role insts} $macros {
  foreach inst $insts {
    if {[$inst getOrient] ne [dict get $planned_orient $role]} {
      fail "[$inst getName] is [$inst getOrient], planned [dict get $planned_orient $role]"
    }
  }
}

proc box_of {macros role} { return [[lindex [dict get $macros $role] 0] getBBox] }

# N1 on the north core edge, N2 and N3 below it, tables on the south edge.
foreach bank {0 1 2} {
  if {[[box_of $macros bank$bank] yMax] != [$core yMax]} { fail "bank $bank is not on the north core edge" }
}
foreach table {table_even table_odd} {
  if {[[box_of $macros $table] yMin] != [$core yMin]} { fail "$table is not on the south core edge" }
}
set band_channel [um [expr {[[box_of $macros bank0] yMin] - [[box_of $macros bank3] yMax]}]]
set band_halo    [um [expr {[[box_of $macros bank3] yMin] - [[box_of $macros bank6] yMax]}]]
puts [format "N1/N2 channel %.1f um, N2/N3 gap %.1f um" $band_channel $band_halo]
if {$band_channel < 160.0} { fail "N1/N2 channel under 160 um" }
if {$band_halo < 10.0 || $band_halo > 20.0} { fail "N2/N3 gap is not a 10 um halo" }

# Lane stacks face each other across their channel.
foreach high [dict get $macros stack_hi] low [dict get $macros stack_lo] {
  set channel [um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
  puts [format "lane channel %.1f um" $channel]
  if {$channel < 150.0} { fail "lane channel of [$high getName] under 150 um" }
}

# Pin-facing edges keep 40 um to the next macro.
set faces {R0 down MX up}
dict for {role insts} $macros {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach other [concat {*}[dict values $macros]] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[dict get $faces [$inst getOrient]] eq "down" && [$other_box yMax] <= [$box yMin]} {
        set gap [um [expr {[$box yMin] - [$other_box yMax]}]]
      } elseif {[dict get $faces [$inst getOrient]] eq "up" && [$other_box yMin] >= [$box yMax]} {
        set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
      } else {
        continue
      }
      if {$gap < 40.0} { fail [format "[$inst getName] faces [$other getName] across %.1f um" $gap] }
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop 10 um short of every SRAM (0.5 um tolerance). Once the placement
# is legal, no cell may stand closer either.
set halo [expr {round(9.5 * $dbu)}]
proc inside_halo {box macros halo} {
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      return [$macro getName]
    }
  }
  return ""
}
set all_macros [concat {*}[dict values $macros]]
foreach row [$block getRows] {
  set macro [inside_halo [$row getBBox] $all_macros $halo]
  if {$macro ne ""} { fail "row [$row getName] runs inside the halo of $macro" }
}
if {$::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set macro [inside_halo [$inst getBBox] $all_macros $halo]
    if {$macro ne "" && [incr intruders] <= 5} { fail "[$inst getName] lies inside the halo of $macro" }
  }
  if {$intruders > 5} { fail "$intruders cells in all lie inside SRAM halos" }
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft != 12} { fail "$soft soft blockages, planned 12 in the north gaps and under bank 5" }

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return none
}

set north_gaps {}
foreach left {bank0 bank1} right {bank1 bank2} {
  lappend north_gaps [list [[box_of $macros $left] xMax] [[box_of $macros $right] xMin]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  switch -regexp -- $name {
    {^seg_}  { set plan {west Metal3} }
    {^rd_}   { set plan {north Metal4} }
    {^(ahb_|gclk$|grst_n$|fclk$|frst_n$)} { set plan {south Metal4} }
    default  { set plan {east Metal3} }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { fail "port $name is not placed"; continue }
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[list [edge_of $bterm] $layer] ne $plan} { fail "port $name on [edge_of $bterm] $layer, planned $plan" }
  if {[string match rd_* $name]} {
    set box [[lindex $bpins 0] getBBox]
    set inside 0
    foreach gap $north_gaps {
      if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} { set inside 1 }
    }
    if {!$inside} { fail "read port pin $name is not over an N1 gap" }
  }
}
set clock_box [[lindex [[$block findBTerm gclk] getBPins] 0] getBBox]
if {abs([um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]) > 1.0} {
  fail "gclk is not in the middle of the south edge"
}

if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned Metal2 to Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from scan_in through buffers to scan_out. Chains 0 to 6
# hold gclk flops and chain 7 fclk flops, each scan flop of the design lies on
# exactly one chain, and none ends on a synchronizer's first stage. Spare flops
# (spare_*) are counted apart and must keep their SCD, SCE and Q off every
# chain and their CLK off every clock.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[sinks [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} { return 1 }
    }
  }
  return 0
}
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "NULL" }
  }
  return $net
}
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [[$driver getInst] findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set on_chain {}
set chain_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "gclk" : "fclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    dict set chain_nets [$net getName] $chain
    set next [sinks $net]
    if {[llength $next] != 1} {
      if {[reaches_port $net "scan_out\[$chain\]"] && $last ne ""} break
      fail "scan chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] scan loads)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} { fail "scan chain $chain loops at [$flop getName]"; break }
    dict set on_chain [$flop getName] $chain
    if {[clock_port $flop] ne $clock} { fail "scan chain $chain holds [$flop getName] of [clock_port $flop]" }
    if {$last ne "" && [string first sync_stage1 [$last getName]] >= 0} {
      set functional {}
      foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend functional [[$iterm getInst] getName] }
      }
      if {$functional ne [list [$flop getName]]} {
        fail "scan chain $chain follows [$last getName] with [$flop getName], not its second stage"
      }
    }
    set last $flop
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { fail "scan chain $chain stops at [$flop getName]"; break }
  }
  puts "scan chain $chain: $length flops"
  if {$last ne "" && [string first sync_stage1 [$last getName]] >= 0} {
    fail "scan chain $chain ends on [$last getName]"
  }
}
set scan_flops  0
set spare_flops {}
set enable_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
      continue
    }
    incr scan_flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL"} { dict set enable_nets [[source_net $enable] getName] 1 }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp* [$master getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}
set chained 0
foreach name [dict keys $on_chain] {
  if {![string match spare_* $name]} { incr chained }
}
puts "scan flops: $scan_flops of the design, [llength $spare_flops] spare"
if {$scan_flops != $chained} {
  fail "$chained of $scan_flops scan flops of the design lie on a chain"
}

# Spare flops off every chain and clock
foreach inst $spare_flops {
  set name   [$inst getName]
  set joined {}
  if {[dict exists $on_chain $name]} { lappend joined "lies on chain [dict get $on_chain $name]" }
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL" && [set root [source_net $net]] ne "NULL" && [dict exists $chain_nets [$root getName]]} {
    lappend joined "SCD on chain [dict get $chain_nets [$root getName]]"
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [set root [source_net $net]] ne "NULL" && [dict exists $enable_nets [$root getName]]} {
    lappend joined "SCE on the scan enable"
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    if {[llength [sinks $net]]} { lappend joined "Q drives a scan input" }
    for {set chain 0} {$chain < 8} {incr chain} {
      if {[reaches_port $net "scan_out\[$chain\]"]} { lappend joined "Q reaches scan_out\[$chain\]" }
    }
  }
  if {[clock_port $inst] ne ""} { lappend joined "CLK on [clock_port $inst]" }
  if {[llength $joined]} { fail "spare flop $name: [join $joined {, }]" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$::failures} {
  puts "CHECK FAIL ($::failures)"
} else {
  puts "CHECK PASS"
}
