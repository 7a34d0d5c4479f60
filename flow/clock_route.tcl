# ============================================================================
# clock_route.tcl : gclk branch balancing on the routed layout
# ============================================================================

# Sourced by route_eco.tcl. The tree stage balances the gclk branches twice on
# a global route (post_cts.tcl). Extraction of the routed layout then reads the
# north band's branches later and the south's earlier than global routing
# estimated, by 0.1 to 0.2 ns each way, and on the stage-split run of commit
# 7ef9198 that took the skew from 0.454 ns at global route to 0.655 ns on the
# final layout. Each round of the post-route repair therefore measures every
# branch again on the extracted parasitics and corrects the same delay chains
# in one step, with the targets of the tree stage: the quadrant taps and gated
# roots to the earliest common midpoint that their chains allow, the leaf
# buffers within the register spread around it, and each SRAM clock buffer
# within that window, less the early offset that the tree stage may have
# given it (at most 0.4 ns before the latest register). Chains are lengthened with the tree stage's delay cell, or
# shortened where a chain serves one branch alone.
#
# The procedures are the route stage's own: the tree stage's helpers live in
# its own session and count antenna diodes as loads, which the routed layout
# has on some clock nets.

set ::eco_clock_cell       sg13g2_buf_1
set ::eco_clock_tolerance  0.03
set ::eco_clock_spread     0.30
set ::eco_clock_limit      0.35
set ::eco_clock_sram_span  0.40
set ::eco_clock_count      0

proc eco_clock_antenna {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc eco_clock_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                [string match *lgcp* $name]}]
}

proc eco_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_clock_antenna [$iterm getInst]]} { incr loads }
  }
  return $loads
}

proc eco_clock_input {inst} {
  if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Latest rising clock arrival at a pin over the loaded corners, in ns
proc eco_clock_late {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\^ \(clock (?:prop|ideal)\)} [$path tag]]} continue
    set time [expr {1e9 * [$path arrival]}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# Nets, sinks and branches of the gclk tree. Returns a dict with nets (every
# net of the tree), sinks (register and SRAM clock pins), roots ({net inst}
# of each quadrant tap and gated root), leaves ({root driver iterms}) and srams
# ({inst pins}).
proc eco_clock_tree {} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm gclk] getNet]]
  set tree  [dict create nets {} sinks {} roots {} leaves {} srams {}]
  set leaf_map [dict create]
  set leaf_driver [dict create]
  set root_of  [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict lappend tree nets $net
    set driver [$net getFirstOutput]
    set driver_inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    set root [expr {[dict exists $root_of [$net getName]] ? [dict get $root_of [$net getName]] : ""}]
    if {$driver_inst ne "" && ([string match gclk_tap_* [$driver_inst getName]] ||
                               [string match *lgcp* [[$driver_inst getMaster] getName]])} {
      set root [$net getName]
      dict lappend tree roots [list $net $driver_inst]
    }
    if {$driver_inst ne "" && [string match clock_sram_* [$driver_inst getName]]} {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_clock_antenna [$iterm getInst]]} { lappend pins $iterm }
      }
      dict lappend tree srams [list $driver_inst $pins]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco_clock_antenna $inst]} continue
      if {[eco_clock_tree_cell $inst]} {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        # Registers behind an SRAM buffer or a clock gate belong to that
        # branch, those behind any other buffer to the root above it.
        if {$root ne "" && ![string match clock_sram_* [$inst getName]] &&
            ![string match *lgcp* [[$inst getMaster] getName]]} {
          dict set root_of [$next getName] $root
        }
        lappend nets $next
        continue
      }
      dict lappend tree sinks $iterm
      if {[[$inst getMaster] isBlock] || $root eq "" || $driver_inst eq ""} continue
      dict lappend leaf_map [list $root [$driver_inst getName]] $iterm
      dict set leaf_driver [list $root [$driver_inst getName]] $driver_inst
    }
  }
  dict for {key iterms} $leaf_map {
    dict lappend tree leaves [list [lindex $key 0] [dict get $leaf_driver $key] $iterms]
  }
  return $tree
}

# {min mean max} arrival of a list of pins, in ns
proc eco_clock_measure {iterms} {
  set times {}
  foreach iterm $iterms {
    set time [eco_clock_late $iterm]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  set times [lsort -real $times]
  return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

# gclk insertion and skew over every sink, SRAM clock pins included
proc eco_clock_skew {} {
  sta::worst_slack_cmd max
  set tree [eco_clock_tree]
  lassign [eco_clock_measure [dict get $tree sinks]] low mean high
  return [list $low $mean $high [expr {$high - $low}]]
}

# Delay cells in front of the clock input of inst that serve it alone
proc eco_clock_chain_length {inst} {
  set count 0
  while {1} {
    set net [[eco_clock_input $inst] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match *clock_delay_* [$driver getName]] || [eco_clock_loads $net] != 1} break
    incr count
    set inst $driver
  }
  return $count
}

# Chains change the clock nets; the names of the nets whose wires must go are
# collected in ::eco_clock_changed_nets.
proc eco_clock_chain {inst count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_clock_cell]
  set iterm  [eco_clock_input $inst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name   eco_clock_delay_[incr ::eco_clock_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set input [$iterm getNet]
    foreach pin [$buffer getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { $pin connect $input } else { $pin connect $output }
    }
    $iterm connect $output
    lappend ::eco_clock_changed_nets [$input getName] [$output getName]
  }
}

proc eco_clock_unchain {inst count} {
  set iterm [eco_clock_input $inst]
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set input  [[eco_clock_input $driver] getNet]
    # Antenna diodes on the removed net go with it
    foreach other [$net getITerms] {
      if {[eco_clock_antenna [$other getInst]]} { $other disconnect }
    }
    $iterm connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend ::eco_clock_changed_nets [$input getName]
  }
}

proc eco_clock_steps {delay unit chain} {
  if {abs($delay) <= $::eco_clock_tolerance} { return 0 }
  set count [expr {int(floor(abs($delay) / $unit + 0.5))}]
  return [expr {$delay > 0 ? max(1, $count) : -min($count, $chain)}]
}

# Median delay of the tree stage's chain cells on these parasitics
proc eco_clock_unit {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    set in  [eco_clock_late [eco_clock_input $inst]]
    set out [eco_clock_late [$inst getFirstOutput]]
    if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
  }
  if {[llength $delays] < 5} { return 0.095 }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

# One correction on the loaded parasitics. Returns the number of chain cells
# added and removed.
proc eco_clock_balance {label} {
  set ::eco_clock_changed_nets {}
  sta::worst_slack_cmd max
  set tree [eco_clock_tree]
  set unit [eco_clock_unit]

  # Roots to the earliest midpoint that every root reaches with its own chain
  # removed
  set measured_roots {}
  set target 0.0
  foreach root [dict get $tree roots] {
    lassign $root net inst
    set pins {}
    foreach leaf [dict get $tree leaves] {
      if {[lindex $leaf 0] eq [$net getName]} { lappend pins {*}[lindex $leaf 2] }
    }
    set measured [eco_clock_measure $pins]
    if {$measured eq ""} continue
    lassign $measured low mean high
    set chain [eco_clock_chain_length $inst]
    lappend measured_roots [list [$net getName] $inst $low $high $chain]
    set target [expr {max($target, ($low + $high) / 2 - $chain * $unit)}]
  }
  set changes {}
  set shift [dict create]
  foreach entry $measured_roots {
    lassign $entry name inst low high chain
    set count [eco_clock_steps [expr {$target - ($low + $high) / 2}] $unit $chain]
    dict set shift $name [expr {$count * $unit}]
    if {$count} { lappend changes [list $inst $count] }
  }

  # Leaves within the register spread around the target, raised where a leaf
  # cannot come down that far
  set root_insts [lmap entry $measured_roots {[lindex $entry 1] getName}]
  set measured_leaves {}
  set highest 0.0
  foreach leaf [dict get $tree leaves] {
    lassign $leaf root inst pins
    if {![dict exists $shift $root]} continue
    set measured [eco_clock_measure $pins]
    if {$measured eq ""} continue
    lassign $measured low mean high
    set moved [dict get $shift $root]
    set chain [expr {[$inst getName] in $root_insts ? 0 : [eco_clock_chain_length $inst]}]
    lappend measured_leaves [list $inst $low $mean $high $moved $chain [llength $pins]]
    set highest [expr {max($highest, $high + $moved - $chain * $unit)}]
  }
  set floor  [expr {max($target - $::eco_clock_spread / 2, $highest - $::eco_clock_limit)}]
  set latest [expr {max($target + $::eco_clock_spread / 2, $floor + $::eco_clock_spread)}]
  set predicted_low  ""
  set predicted_high ""
  foreach entry $measured_leaves {
    lassign $entry inst low mean high moved chain
    set delay 0.0
    if {$high + $moved > $latest} {
      set delay [expr {max($latest - $high - $moved, $floor - $low - $moved)}]
    } elseif {$low + $moved < $floor} {
      set delay [expr {min($floor - $low - $moved, $latest - $high - $moved)}]
    }
    set count [eco_clock_steps $delay $unit $chain]
    if {$count} { lappend changes [list $inst $count] }
    set new_low  [expr {$low + $moved + $count * $unit}]
    set new_high [expr {$high + $moved + $count * $unit}]
    if {$predicted_low eq "" || $new_low < $predicted_low} { set predicted_low $new_low }
    if {$predicted_high eq "" || $new_high > $predicted_high} { set predicted_high $new_high }
  }
  set registers_low  $predicted_low
  set registers_high $predicted_high

  # SRAM clock buffers no later than the latest register and at most the SRAM
  # span before it, so that an early one stays early. The shift of a gated root above the buffer moves it too.
  foreach sram [dict get $tree srams] {
    lassign $sram inst pins
    set measured [eco_clock_measure $pins]
    if {$measured eq ""} continue
    lassign $measured low mean high
    set moved 0.0
    set driver [[[eco_clock_input $inst] getNet] getFirstOutput]
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] &&
           ![string match gclk_* [[$driver getInst] getName]]} {
      set driver [[[eco_clock_input [$driver getInst]] getNet] getFirstOutput]
    }
    if {[dict exists $shift [[$driver getNet] getName]]} {
      set moved [dict get $shift [[$driver getNet] getName]]
    }
    set chain [eco_clock_chain_length $inst]
    set delay 0.0
    set sram_high [expr {min($latest, $registers_high)}]
    set sram_low  [expr {$registers_high - $::eco_clock_sram_span}]
    if {$high + $moved > $sram_high} {
      set delay [expr {$sram_high - $high - $moved}]
    } elseif {$low + $moved < $sram_low} {
      set delay [expr {$sram_low - $low - $moved}]
    }
    set count [eco_clock_steps $delay $unit $chain]
    if {$count} { lappend changes [list $inst $count] }
    set new_low  [expr {$low + $moved + $count * $unit}]
    set new_high [expr {$high + $moved + $count * $unit}]
    set predicted_low  [expr {min($predicted_low, $new_low)}]
    set predicted_high [expr {max($predicted_high, $new_high)}]
  }

  set added   0
  set removed 0
  foreach change $changes {
    lassign $change inst count
    if {$count > 0} {
      eco_clock_chain $inst $count
      incr added $count
    } else {
      eco_clock_unchain $inst [expr {-$count}]
      incr removed [expr {-$count}]
    }
  }
  utl::info FLW 932 [format "%s: root target %.3f ns, register window %.3f to %.3f ns, %.3f ns a cell, %d cells added and %d removed on %d branches; predicted registers %.3f to %.3f ns, all sinks %.3f to %.3f ns" \
    $label $target $floor $latest $unit $added $removed [llength $changes] \
    $registers_low $registers_high $predicted_low $predicted_high]
  return [list $added $removed]
}
