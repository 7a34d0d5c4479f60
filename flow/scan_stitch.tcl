# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# The net that a port feeds, past the buffer that buffer_ports put on it.
proc port_load_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Removes a tie cell once nothing is left on its output.
proc drop_idle_tie {inst} {
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set graphics {}
set fabric   {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  switch -- [clock_port [$inst findITerm CLK]] {
    gclk    { lappend graphics $inst }
    fclk    { lappend fabric $inst }
    default { utl::error FLW 931 "scan flop [$inst getName] has no clock port behind it" }
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# The flop that a synchronizer's first stage drives, found by its D pin since
# synthesis names the second stage after its output wire.
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  set found ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    if {$found ne ""} { return "" }
    set found [$iterm getInst]
  }
  return $found
}

# Flops are taken in 30 um bands from south to north, west to east and back in
# turn. A synchronizer's second stage directly follows its first, so the first
# stage drives no flop but its own second stage, and no chain ends on it.
proc serpentine {insts} {
  set band [expr {30.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set second_stages {}
  foreach inst $insts {
    if {[string first sync_stage1 [$inst getName]] < 0} continue
    set second [second_stage $inst]
    if {$second eq "" || [string first sync_stage1 [$second getName]] >= 0} {
      utl::error FLW 935 "synchronizer [$inst getName] has no single second stage"
    }
    dict set second_stages [$inst getName] $second
  }
  set followers [lmap second [dict values $second_stages] { $second getName }]

  set keys {}
  foreach inst $insts {
    if {[$inst getName] in $followers} continue
    set box [$inst getBBox]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $band)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    set inst [lindex $key 2]
    lappend order $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend order [dict get $second_stages [$inst getName]]
    }
  }
  if {[llength $order] != [llength $insts]} {
    utl::error FLW 936 "[llength $order] of [llength $insts] flops ordered"
  }
  return $order
}

set graphics [serpentine $graphics]
set fabric   [serpentine $fabric]

# Chains 0 to 6 share the graphics flops evenly; a cut never falls between the
# two stages of a synchronizer.
set chains {}
set total [llength $graphics]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set end [expr {($chain + 1) * $total / 7}]
  while {$end < $total && [string first sync_stage1 [[lindex $graphics [expr {$end - 1}]] getName]] >= 0} {
    incr end
  }
  lappend chains [lrange $graphics $start [expr {$end - 1}]]
  set start $end
}
lappend chains $fabric

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set enable_net [port_load_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  if {![llength $flops]} { utl::error FLW 932 "scan chain $chain is empty" }
  if {[string first sync_stage1 [[lindex $flops end] getName]] >= 0} {
    utl::error FLW 933 "scan chain $chain ends on a synchronizer's first stage"
  }

  # scan_in has no load when buffer_ports runs, so it gets its buffer here,
  # at the pin, as every other input has one.
  set previous [port_load_net "scan_in\[$chain\]"]
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$previous eq [$in_bterm getNet]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    set pin_box [$in_bterm getBBox]
    set core_box [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - 10000)}]
    set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach inst $flops {
    reconnect [$inst findITerm SCE] $enable_net
    reconnect [$inst findITerm SCD] $previous
    set previous [output_net $inst]
    puts $report "$chain [$inst getName]"
  }

  # scan_out is tied low in the RTL: the tie gives way to the last flop, and
  # the port keeps the buffer that buffer_ports put on it, or gets one.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie [net_driver [$buffer_input getNet]]
    reconnect $buffer_input $previous
  } else {
    set tie $driver
    if {$tie ne ""} { $tie disconnect }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set last_box [[lindex $flops end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
  }
  if {$tie ne "" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    drop_idle_tie [$tie getInst]
  }

  utl::info FLW 934 [format "scan chain %d: %d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report

global_connect

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# They follow the stitch, which stops on a flop whose clock it cannot trace,
# and come before the tree, repair and routing, which must see them.
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] spares.tcl]
