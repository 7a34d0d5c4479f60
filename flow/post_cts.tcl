# ============================================================================
# post_cts.tcl : SRAM clocks, branch balancing, timing repair
# ============================================================================

# SRAM clocks on the register tree
hang_sram_clocks

# ----------------------------------------------------------------------------
# Local leaf buffers
# ----------------------------------------------------------------------------
# The tree builder hangs registers that it could not cluster on an upper level
# of its tree, up to 400 um from their driver. In the north band channels such
# wires detoured around the congestion at global route, with up to 0.7 ns of
# slew at the clock pins. Every register farther than the reach from its
# driver goes behind a buffer of its own group, so the long wire drives only
# buffers and is routed on the clock layers.
set local_reach 80
set local_span  60

proc clock_groups {iterms span} {
  set points {}
  foreach iterm $iterms { lappend points [concat [clock_sink_point $iterm] [list $iterm]] }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= 8 && max($width, $height) <= $span} { return [list $iterms] }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_groups [lrange $sorted $half end] $span]]
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set local_count 0
set local_nets  0
set nets [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name] || [string match *lgcp* $name]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match sg13g2_inv_* $name]} continue
    lappend registers $iterm
  }
  if {$driver eq "NULL" || ![llength $registers]} continue
  lassign [clock_sink_point $driver] driver_x driver_y
  set far 0
  foreach iterm $registers {
    lassign [clock_sink_point $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $local_reach * $dbu} { set far 1 }
  }
  if {!$far} continue
  incr local_nets
  foreach group [clock_groups $registers [expr {$local_span * $dbu}]] {
    lassign [clock_centroid $group] x y
    set output [clock_buffer clock_local_[incr local_count] $master $x $y $net]
    foreach iterm $group { $iterm connect $output }
  }
}
utl::info FLW 926 "$local_count local leaf buffers on $local_nets clock nets"
detailed_placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Branch spacing rule
# ----------------------------------------------------------------------------
# Every gclk net that drives only buffers and clock gates gets double spacing.
# Without it the branches in the north band, routed at minimum spacing in the
# crowded channels between the SRAM rows, came out of extraction at 0.2 fF/um,
# those in the south at 0.12 fF/um, and global routing estimates both alike. That moved the north
# registers 0.2 ns later and the south ones 0.1 ns earlier on the routed
# layout than at global route. The trunk nets keep their own rule.
set tech [[ord::get_db] getTech]
if {[$block findNonDefaultRule clock_branch] eq "NULL"} {
  set widths {}
  set spaces {}
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {double([$layer getWidth]) / $dbu}]
    lappend spaces $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_branch -width $widths -spacing $spaces
}
set branch_rule [$block findNonDefaultRule clock_branch]
set branch_count 0
set nets [list [[$block findBTerm gclk] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $name]} continue
    if {![string match sg13g2_buf_* $name] && ![string match *lgcp* $name]} {
      set leaf 1
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
  }
  if {$leaf || [$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} continue
  $net setNonDefaultRule $branch_rule
  incr branch_count
}
utl::info FLW 919 "$branch_count gclk branch nets with double spacing"

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The tree builder balances each listed net on its own, so the quadrant taps
# and the gated roots come out with means up to 1 ns apart. Every gclk branch
# is measured at the slow corner, and an early one gets a chain of small
# buffers in front of its clock input: first the taps and gated roots, then
# the leaf buffers that still lie far below the latest registers, last each
# SRAM clock buffer.
set ::clock_delay_cell  sg13g2_buf_1
set ::clock_delay_unit  0.095
set ::clock_tolerance   0.03
set ::clock_delay_count 0
set register_spread     0.30
set register_limit      0.35
set sram_early_offset   0.20

proc clock_late {iterm} {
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

# Register clock pins below a root, through buffers but not through clock
# gates or SRAM buffers, grouped by the instance that drives them
proc clock_branch {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net    [lindex $nets 0]
    set nets   [lrange $nets 1 end]
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *lgcp* [$master getName]] ||
          [string match clock_sram_* [$inst getName]]} continue
      if {[string match sg13g2_buf_* [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        continue
      }
      dict lappend leaves $driver $iterm
    }
  }
  return $leaves
}

# Each branch {name inst sinks} gains its {min mean max} arrival in ns
set ::clock_parasitics -placement
proc clock_measure {branches} {
  estimate_parasitics $::clock_parasitics
  sta::worst_slack_cmd max
  set measured {}
  foreach branch $branches {
    set times {}
    foreach iterm [lindex $branch 2] {
      set time [clock_late $iterm]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} continue
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend measured [concat $branch [list [lindex $times 0] $mean [lindex $times end]]]
  }
  return $measured
}

proc clock_input {inst} {
  if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# A chain of count buffers in front of the clock input of inst
proc clock_chain {inst count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_delay_cell]
  set iterm  [clock_input $inst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name   clock_delay_[incr ::clock_delay_count]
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
  }
}

# One round on a list of {inst time target}. A branch padded before is
# padded again at the delay a buffer gave it then, any other at the median of
# those. Returns the number of buffers added.
proc clock_pad {label round requests} {
  set observed {}
  foreach request $requests {
    lassign $request inst time target
    set key [$inst getName]
    if {[info exists ::clock_last($key)]} {
      lassign $::clock_last($key) old_time old_count
      if {$old_count && $time - $old_time > 0.02 * $old_count} {
        set unit($key) [expr {($time - $old_time) / $old_count}]
        lappend observed $unit($key)
      }
    }
  }
  if {[llength $observed]} {
    set ::clock_delay_unit [lindex [lsort -real $observed] [expr {[llength $observed] / 2}]]
  }
  set added 0
  foreach request $requests {
    lassign $request inst time target
    set key [$inst getName]
    set count 0
    if {$target - $time > $::clock_tolerance} {
      set step [expr {[info exists unit($key)] ? $unit($key) : $::clock_delay_unit}]
      set count [expr {max(1, int(floor(($target - $time) / $step + 0.3)))}]
      clock_chain $inst $count
    }
    set ::clock_last($key) [list $time $count]
    incr added $count
  }
  utl::info FLW 920 [format "%s round %d: %d branches, %d buffers added, %.3f ns a buffer" \
    $label $round [llength $requests] $added $::clock_delay_unit]
  return $added
}

# Branches of the taps and gated roots, and of their leaf buffers
set roots  {}
set leaves {}
set leaf_roots {}
set roots_by_inst {}
foreach net $::clock_balance_roots {
  set sinks {}
  dict for {driver iterms} [clock_branch $net] {
    lappend leaves [list [$driver getName] $driver $iterms]
    lappend sinks {*}$iterms
  }
  if {[llength $sinks]} { lappend roots [list [$net getName] [[$net getFirstOutput] getInst] $sinks] }
  dict set roots_by_inst [[[$net getFirstOutput] getInst] getName] [$net getName]
  dict for {driver iterms} [clock_branch $net] { dict set leaf_roots [$driver getName] [$net getName] }
}
set srams {}
foreach entry $::sram_clock_buffers {
  lassign $entry inst early
  set pins {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  lappend srams [list [$inst getName] $inst $pins $early]
}

# Roots to the latest midpoint of a root's registers, as found before any
# padding, so that an overshoot does not move the target. The delay that all
# roots below one feed or half buffer lack goes in front of that buffer first,
# which keeps the chains on the common path of the paths between them.
for {set round 1} {$round <= 6} {incr round} {
  set measured [clock_measure $roots]
  if {$round == 1} {
    set target 0.0
    foreach entry $measured {
      lassign $entry name inst sinks low mean high
      set target [expr {max($target, ($low + $high) / 2)}]
    }
    utl::info FLW 925 [format "root target %.3f ns" $target]
    set groups {}
    foreach entry $measured {
      lassign $entry name inst sinks low mean high
      set parent [[[[clock_input $inst] getNet] getFirstOutput] getInst]
      dict lappend groups [$parent getName] [list $parent [expr {$target - ($low + $high) / 2}]]
    }
    set requests {}
    dict for {parent_name members} $groups {
      if {[llength $members] < 2} continue
      set common [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      lappend requests [list [lindex $members 0 0] 0.0 $common]
    }
    if {[clock_pad feeds $round $requests]} continue
  }
  set requests {}
  foreach entry $measured {
    lassign $entry name inst sinks low mean high
    lappend requests [list $inst [expr {($low + $high) / 2}] $target]
  }
  if {![clock_pad roots $round $requests]} break
}
foreach entry $measured {
  lassign $entry name inst sinks low mean high
  utl::info FLW 921 [format "root %s: %d registers, %.3f to %.3f ns" $name [llength $sinks] $low $high]
}

# Leaf buffers up to the register spread below the latest register, never
# past it
array unset ::clock_last
for {set round 1} {$round <= 4} {incr round} {
  set measured [clock_measure $leaves]
  if {$round == 1} {
    set latest 0.0
    foreach entry $measured { set latest [expr {max($latest, [lindex $entry 5])}] }
    set floor [expr {$latest - $register_spread}]
    utl::info FLW 925 [format "leaf floor %.3f ns, latest register %.3f ns" $floor $latest]
  }
  set requests {}
  foreach entry $measured {
    lassign $entry name inst sinks low mean high
    if {$low >= $floor - $::clock_tolerance} continue
    lappend requests [list $inst $low [expr {$low + min($floor - $low, $latest - $high)}]]
  }
  if {![clock_pad leaves $round $requests]} break
}

# SRAMs to the register mean, less the offset of an early one
array unset ::clock_last
for {set round 1} {$round <= 6} {incr round} {
  set registers [clock_measure [list [list all {} [concat {*}[lmap root $roots {lindex $root 2}]]]]]
  lassign [lindex $registers 0] name inst sinks register_low register_mean register_high
  set measured [clock_measure $srams]
  set requests {}
  foreach entry $measured {
    lassign $entry name inst pins early low mean high
    lappend requests [list $inst $high [expr {$register_mean - ($early ? $sram_early_offset : 0.0)}]]
  }
  if {![clock_pad srams $round $requests]} break
}
foreach entry $measured {
  lassign $entry name inst pins early low mean high
  set target [expr {$register_mean - ($early ? $sram_early_offset : 0.0)}]
  if {$high > $target + 2 * $::clock_tolerance} {
    utl::warn FLW 923 [format "%s is clocked at %.3f ns, after its target %.3f ns" $name $high $target]
  }
  utl::info FLW 922 [format "%s at %.3f ns, target %.3f ns" $name $high $target]
}
utl::info FLW 924 [format "%d delay buffers; gclk registers %.3f to %.3f ns, mean %.3f ns" \
  $::clock_delay_count $register_low $register_high $register_mean]
detailed_placement

# ----------------------------------------------------------------------------
# Correction at global route
# ----------------------------------------------------------------------------
# Placement parasitics miss the detours of the trees in the north band, where
# the macros leave only the channels for vertical clock wires: their registers
# came 0.2 to 0.3 ns later at global route. The design is routed once here,
# every branch is measured again, and each chain is lengthened or shortened in
# one step. The target is the earliest that every root can reach with its own
# chain removed, and each branch is predicted from the change above it. A
# second pass on a fresh route takes out most of the error of the first.
lassign $::env(CLOCK_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set ::clock_parasitics -global_routing
set unit $::clock_delay_unit

# Chain buffers in front of the clock input of inst that serve it alone
proc clock_chain_length {inst} {
  set count 0
  while {1} {
    set net [[clock_input $inst] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_delay_* [$driver getName]] || [clock_net_loads $net] != 1} break
    incr count
    set inst $driver
  }
  return $count
}

proc clock_unchain {inst count} {
  set iterm [clock_input $inst]
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    $iterm connect [[clock_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Buffers to add (positive) or remove (negative) for a change of delay ns,
# never more than the chain holds
proc clock_steps {delay unit chain} {
  if {abs($delay) <= $::clock_tolerance} { return 0 }
  set count [expr {int(floor(abs($delay) / $unit + 0.5))}]
  return [expr {$delay > 0 ? max(1, $count) : -min($count, $chain)}]
}

# FastRoute can stop with GRT-0183 (heap underflow in 3D maze routing) on a
# clock net, after congestion has made it drop the rule of other nets. In the
# base it stops so on gclk_trunk_east_net at the first call, with or without
# a rule on the trunk, and a second call has routed. The route is repeated
# once as it is, and then with the branch rule taken off.
proc clock_global_route {} {
  set block [ord::get_db_block]
  foreach rule_name {"" repeat clock_branch} {
    if {$rule_name eq "repeat"} {
      utl::warn FLW 929 "GRT-0183 in the clock route: route repeated"
    } elseif {$rule_name ne ""} {
      set rule [$block findNonDefaultRule $rule_name]
      set count 0
      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $rule} continue
        $net setNonDefaultRule NULL
        incr count
      }
      utl::warn FLW 929 "GRT-0183 in the clock route: rule $rule_name taken off $count nets, route repeated"
    }
    if {![catch {global_route -allow_congestion -congestion_iterations 10} message]} return
    if {![string match *GRT-0183* $message]} { error $message }
  }
  utl::error FLW 930 "global route stops with GRT-0183 with no clock rule left"
}

for {set pass 1} {$pass <= 2} {incr pass} {
  clock_global_route
  set measured_roots [clock_measure $roots]
  if {$pass == 1} {
    set target 0.0
    foreach entry $measured_roots {
      lassign $entry name inst sinks low mean high
      set target [expr {max($target, ($low + $high) / 2 - [clock_chain_length $inst] * $unit)}]
    }
  }
  set changes {}
  set shift {}
  foreach entry $measured_roots {
    lassign $entry name inst sinks low mean high
    set count [clock_steps [expr {$target - ($low + $high) / 2}] $unit [clock_chain_length $inst]]
    dict set shift $name [expr {$count * $unit}]
    if {$count} { lappend changes [list $inst $count] }
  }

  # Leaves within the register spread around the target. A leaf that no chain
  # can bring that low raises the floor, so that the registers never spread
  # over more than the limit below it.
  set measured_leaves [clock_measure $leaves]
  if {$pass == 1} {
    set highest 0.0
    foreach entry $measured_leaves {
      lassign $entry name inst sinks low mean high
      set moved [dict get $shift [dict get $leaf_roots $name]]
      set chain [expr {[dict exists $roots_by_inst $name] ? 0 : [clock_chain_length $inst]}]
      set highest [expr {max($highest, $high + $moved - $chain * $unit)}]
    }
    set floor  [expr {max($target - $register_spread / 2, $highest - $register_limit)}]
    set latest [expr {max($target + $register_spread / 2, $floor + $register_spread)}]
  }
  set sum 0.0
  set count_sinks 0
  foreach entry $measured_leaves {
    lassign $entry name inst sinks low mean high
    set moved [dict get $shift [dict get $leaf_roots $name]]
    set chain [expr {[dict exists $roots_by_inst $name] ? 0 : [clock_chain_length $inst]}]
    set delay 0.0
    if {$high + $moved > $latest} {
      set delay [expr {max($latest - $high - $moved, $floor - $low - $moved)}]
    } elseif {$low + $moved < $floor} {
      set delay [expr {min($floor - $low - $moved, $latest - $high - $moved)}]
    }
    set count [clock_steps $delay $unit $chain]
    if {$count} { lappend changes [list $inst $count] }
    set sum [expr {$sum + [llength $sinks] * ($mean + $moved + $count * $unit)}]
    incr count_sinks [llength $sinks]
  }
  set register_mean [expr {$sum / $count_sinks}]

  foreach entry [clock_measure $srams] {
    lassign $entry name inst pins early low mean high
    set moved 0.0
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] &&
           ![string match gclk_sram_feed_* [[$driver getInst] getName]]} {
      set driver [[[clock_input [$driver getInst]] getNet] getFirstOutput]
    }
    if {[string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      set moved [dict get $shift [[$driver getNet] getName]]
    }
    set sram_target [expr {$register_mean - ($early ? $sram_early_offset : 0.0)}]
    set count [clock_steps [expr {$sram_target - $high - $moved}] $unit [clock_chain_length $inst]]
    if {$count} { lappend changes [list $inst $count] }
  }

  set added   0
  set removed 0
  foreach change $changes {
    lassign $change inst count
    if {$count > 0} {
      clock_chain $inst $count
      incr added $count
    } else {
      clock_unchain $inst [expr {-$count}]
      incr removed [expr {-$count}]
    }
  }
  utl::info FLW 928 [format "global route pass %d: root target %.3f ns, registers %.3f to %.3f ns, mean %.3f ns, %d buffers added and %d removed on %d branches" \
    $pass $target $floor $latest $register_mean $added $removed [llength $changes]]
  detailed_placement
}
check_clock_fanout

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register clock arrival, which the SDC
# finds only once the tree is built, so the mode's SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The flow leaves test_mode and scan_en free, as from the floorplan on, so that
# the shift paths get hold repair. Sign-off holds both static in every mode.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so the repair covers slow and fast at once. The SRAM
# DIN hold of about 1 ns at the slow corner brings most of the delay cells.
set hold_margin 0.05
if {[info exists ::env(HOLD_SLACK_MARGIN)]} { set hold_margin $::env(HOLD_SLACK_MARGIN) }
repair_timing -hold -hold_margin $hold_margin -verbose
if {[info exists ::env(CTS_SNAPSHOTS)] && $::env(CTS_SNAPSHOTS)} {
  write_db $::env(RESULTS_DIR)/4_1_hold.odb
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
set tns_percent 100
if {[info exists ::env(TNS_END_PERCENT)]} { set tns_percent $::env(TNS_END_PERCENT) }
repair_timing -setup -setup_margin 0.0 -repair_tns $tns_percent -verbose

# ----------------------------------------------------------------------------
# Legalization and supplies
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
