# ============================================================================
# cts.tcl : gclk trunk, quadrant taps and leaf tree setup
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set feed_master  [[ord::get_db] findMaster sg13g2_buf_8]

# ----------------------------------------------------------------------------
# Clock routing
# ----------------------------------------------------------------------------
# Every net above the leaves goes on Metal4 and Metal5, whose resistance is a
# quarter of the platform's clock-wire estimate. The leaves stay on the signal
# layers.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Clock buffers are placed off the macros and their halo, and detailed
# placement then legalizes them.
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::clock_macro_boxes [$inst getBBox] }
}

proc clock_free_point {x y} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  foreach box $::clock_macro_boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# The output net is named apart from its buffer. A net named like an instance
# loses its parasitics when a SPEF is read, since its nodes read as the pins
# of that instance.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[clock_free_point $x $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $input_net } else { $iterm connect $output }
  }
  return $output
}

proc clock_sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [clock_sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Clock nets and gates
# ----------------------------------------------------------------------------
set gclk_net [[$block findBTerm gclk] getNet]
set fclk_net [[$block findBTerm fclk] getNet]

# Clock gates are the latch-based cells behind the clock_gate wrapper
set gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend gated_nets [$iterm getNet] }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked SRAMs well
# before their registers. Their clock pins leave the nets here and are hung on
# the register tree once it is built (hang_sram_clocks, from post_cts.tcl).
#
# An SRAM whose read path has less than 1.5 ns before the tree is clocked
# early, by the offset that post_cts.tcl sets. Clock to DOUT of the 512-word
# macros takes 6.3 to 6.4 ns of the 8.695 ns period. The early clock also
# widens their DIN hold window, so the offset is kept to what the read paths
# need.
set early_read_slack 1.5e-9
set ::sram_clock_hookups {}
set quadrant_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set quadrant_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set read_paths [find_timing_paths -through [get_pins $name/*DOUT*] -path_delay max -group_path_count 1]
  set early [expr {[llength $read_paths] && [[lindex $read_paths 0] slack] < $early_read_slack}]
  set pins {}
  set root ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ($net ne $gclk_net && $net ni $gated_nets)} continue
    lappend pins [[$iterm getMTerm] getName]
    set root [$net getName]
    $iterm disconnect
  }
  if {![llength $pins]} continue
  lappend ::sram_clock_hookups [list $name $pins $root $early]
  utl::info FLW 910 "SRAM $name clock [join $pins {, }] from $root, [expr {$early ? {early} : {register}}] target"
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# A gate whose registers spread over several quadrants is cloned once for each
# quadrant, next to its registers there. A single gate in the middle of the
# edge store reached the north band through a tree of ten levels, 1.9 ns of
# skew against the free registers. A clone shares the enable and test enable
# of its gate, so the gating function is unchanged.
proc clock_quadrant {iterm} {
  lassign [clock_sink_point $iterm] x y
  return [expr {$y < $::quadrant_centre_y ? "s" : "n"}][expr {$x < $::quadrant_centre_x ? "w" : "e"}]
}
set ::quadrant_centre_x $quadrant_centre_x
set ::quadrant_centre_y $quadrant_centre_y

set ::clock_gated_roots {}
set ::clock_balance_roots {}
foreach gate $gates {
  set clock_iterm  ""
  set output_iterm ""
  set inputs {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output_iterm $iterm
    } elseif {$net eq $gclk_net || $net eq $fclk_net} {
      set clock_iterm $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] $net
    }
  }
  set gated_net [$output_iterm getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { dict lappend groups [clock_quadrant $iterm] $iterm }
  }
  set first 1
  dict for {quadrant group} $groups {
    lassign [clock_centroid $group] x y
    if {$first} {
      set clone $gate
      set clone_net $gated_net
      set first 0
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$quadrant"]
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_$quadrant"]
      $clone_net setSigType CLOCK
      dict for {pin net} $inputs { [$clone findITerm $pin] connect $net }
      [$clone findITerm [[$clock_iterm getMTerm] getName]] connect [$clock_iterm getNet]
      [$clone findITerm [[$output_iterm getMTerm] getName]] connect $clone_net
      foreach iterm $group { $iterm connect $clone_net }
      lappend gates $clone
    }
    $clone setLocation {*}[clock_free_point $x $y]
    $clone setPlacementStatus PLACED
    dict lappend ::clock_gated_roots [$gated_net getName] $clone_net
    if {[$clock_iterm getNet] eq $gclk_net} { lappend ::clock_balance_roots $clone_net }
  }
}
set gated_nets {}
dict for {root nets} $::clock_gated_roots { lappend gated_nets {*}$nets }

# ----------------------------------------------------------------------------
# gclk trunk
# ----------------------------------------------------------------------------
# Port to core centre, then an H to the four quadrant taps. Registers and SRAMs
# hang below the taps, and the clock gates of each quadrant below a feed of
# their own.
set pin_box [lindex [[lindex [[$block findBTerm gclk] getBPins] 0] getBoxes] 0]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set sinks {}
foreach iterm [$gclk_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}

set ::clock_tap_nets {}
set port_net   [clock_buffer gclk_trunk_port $trunk_master $pin_x [$core yMin] $gclk_net]
set centre_net [clock_buffer gclk_trunk_centre $trunk_master $quadrant_centre_x $quadrant_centre_y $port_net]

# Each half buffer stands midway between its two taps. The gate feeds hang
# from the centre, one level above the taps, because a gate adds about a
# buffer delay of its own.
foreach half {west east} {
  set taps {}
  foreach side {south north} {
    set quadrant [string index $side 0][string index $half 0]
    set registers {}
    set gate_clocks {}
    foreach iterm $sinks {
      if {[clock_quadrant $iterm] ne $quadrant} continue
      if {[$iterm getInst] in $gates} { lappend gate_clocks $iterm } else { lappend registers $iterm }
    }
    if {[llength $registers]} { lappend taps [list $quadrant $registers [clock_centroid $registers]] }

    # Eight gates at most on each feed, the fanout limit
    for {set first 0} {$first < [llength $gate_clocks]} {incr first 8} {
      set group [lrange $gate_clocks $first [expr {$first + 7}]]
      lassign [clock_centroid $group] x y
      set feed_net [clock_buffer gclk_gate_feed_${quadrant}_[expr {$first / 8}] $feed_master $x $y $centre_net]
      foreach iterm $group { $iterm connect $feed_net }
    }
  }
  if {![llength $taps]} continue

  set sum_x 0
  set sum_y 0
  foreach tap $taps {
    incr sum_x [lindex $tap 2 0]
    incr sum_y [lindex $tap 2 1]
  }
  set half_net [clock_buffer gclk_trunk_$half $trunk_master \
    [expr {$sum_x / [llength $taps]}] [expr {$sum_y / [llength $taps]}] $centre_net]
  foreach tap $taps {
    lassign $tap quadrant registers point
    set tap_net [clock_buffer gclk_tap_$quadrant $trunk_master {*}$point $half_net]
    foreach iterm $registers { $iterm connect $tap_net }
    lappend ::clock_tap_nets $tap_net
    lappend ::clock_balance_roots $tap_net
  }
}

# The trunk keeps minimum width. A double-width rule on it stopped global
# routing with GRT-0183 in the base, and in Rev B, where it stayed on, the
# router left the gclk pin open and a min-area piece on gclk_trunk_centre_net.

# ----------------------------------------------------------------------------
# fclk root
# ----------------------------------------------------------------------------
# The fabric registers sit beside the AHB pins on the south edge, so their tree
# starts from one buffer at the fclk pin.
set pin_box [lindex [[lindex [[$block findBTerm fclk] getBPins] 0] getBoxes] 0]
set fclk_sinks {}
foreach iterm [$fclk_net getITerms] {
  if {[$iterm isInputSignal]} { lappend fclk_sinks $iterm }
}
set fclk_root [clock_buffer fclk_root $feed_master \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin] $fclk_net]
foreach iterm $fclk_sinks { $iterm connect $fclk_root }

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# The stock clock_tree_synthesis call of the flow takes these arguments. Only
# the listed nets get a tree, so every gated net is listed with the taps.
# Clusters of eight keep the leaves within the fanout limit of 8.
set tree_nets {}
foreach net [concat $::clock_tap_nets $gated_nets [list $fclk_root]] { lappend tree_nets [$net getName] }
set ::env(CTS_ARGS) [list \
  -clk_nets [join $tree_nets " "] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets]
utl::info FLW 911 "clock trees on [llength $tree_nets] nets: [join $tree_nets {, }]"

# ----------------------------------------------------------------------------
# SRAM hookup, after the tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin. A gated SRAM hangs in
# the nearest clone of its gated root, a free one on an SRAM feed that the half
# buffer above its nearest tap drives. Both points lie well before the
# registers, and balance_clocks (post_cts.tcl) then delays each SRAM buffer to
# its own target. A free SRAM hung inside a tap's tree would take that tap's
# delay chain as well and end up later than its target.
proc clock_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc clock_first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_sram_buffer {name pins input x y early} {
  set block  [ord::get_db_block]
  set sram   [$block findInst $name]
  set buffer_name clock_sram_[regsub -all {[^A-Za-z0-9]+} $name _]
  set output [clock_buffer $buffer_name [[ord::get_db] findMaster sg13g2_buf_4] $x $y $input]
  foreach pin $pins { [$sram findITerm $pin] connect $output }
  lappend ::sram_clock_buffers [list [$block findInst $buffer_name] $early]
  utl::info FLW 913 "SRAM $name clock from [$input getName] ([expr {$early ? {early} : {register}}] target)"
}

# The tree builder can leave a root with more than eight cluster buffers. Such
# loads are split by halving their box until each group has eight or fewer,
# and every group gets a buffer of its own.
proc clock_bisect {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set points {}
  foreach iterm $iterms { lappend points [concat [clock_sink_point $iterm] [list $iterm]] }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_bisect [lrange $sorted 0 [expr {$half - 1}]]] [clock_bisect [lrange $sorted $half end]]]
}

proc split_clock_fanout {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count  0
  set nets [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] > 8} {
      foreach group [clock_bisect $loads] {
        lassign [clock_centroid $group] x y
        set output [clock_buffer clock_split_[incr count] $master $x $y $net]
        foreach iterm $group { $iterm connect $output }
      }
      lappend nets $net
      continue
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          ![string match *lgcp* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  utl::info FLW 916 "$count buffers split clock nets over the fanout limit"
}

# SRAM hookups {name pins early x y} split in halves of their box until each
# group spans span or less and has eight or fewer
set ::sram_feed_span 300
proc sram_groups {entries span} {
  set xs [lsort -integer [lmap entry $entries {lindex $entry 3}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 4}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $entries] <= 8 && max($width, $height) <= $span} { return [list $entries] }
  set index  [expr {$width >= $height ? 3 : 4}]
  set sorted [lsort -integer -index $index $entries]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [sram_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [sram_groups [lrange $sorted $half end] $span]]
}

proc hang_sram_clocks {} {
  set block [ord::get_db_block]
  set gclk_name [[[$block findBTerm gclk] getNet] getName]
  split_clock_fanout
  set ::sram_clock_buffers {}

  # Nearest root and the point beside the clock pin, outside the macro
  set feeds {}
  foreach hookup $::sram_clock_hookups {
    lassign $hookup name pins root early
    set sram [$block findInst $name]
    set roots [expr {$root eq $gclk_name ? $::clock_tap_nets : [dict get $::clock_gated_roots $root]}]
    set box [$sram getBBox]
    lassign [[$sram findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set pin_y [expr {[$box yMin] - $margin}]
    } else {
      set pin_y [expr {[$box yMax] + $margin}]
    }
    set best ""
    foreach net $roots {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$root eq $gclk_name} {
      set half_net [[clock_first_input [[$best getFirstOutput] getInst]] getNet]
      dict lappend feeds [$half_net getName] [list $name $pins $early $pin_x $pin_y]
      continue
    }
    # The clock gate is a weak cell, so the SRAM hangs below the first tree
    # buffer. On the gate output its wire made 0.7 ns of slew there.
    set net $best
    while {[clock_net_loads $net] == 1} {
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load [$iterm getInst] }
      }
      if {![string match sg13g2_buf_* [[$load getMaster] getName]]} break
      set net [[$load getFirstOutput] getNet]
    }
    if {[clock_net_loads $net] >= 8} { utl::error FLW 912 "no room on [$net getName] for the clock of $name" }
    clock_sram_buffer $name $pins $net $pin_x $pin_y $early
  }

  # SRAM feeds below each half buffer, one for each group of SRAMs within
  # the feed span. A single feed for each half drove 4.0 mm of wire to seven
  # SRAMs (0.8 pF extracted against 0.4 pF at global route), which clocked
  # banks 1 and 4 0.4 ns later on the routed layout than the tree was balanced
  # for.
  set span [expr {$::sram_feed_span * [$block getDbUnitsPerMicron]}]
  set count 0
  dict for {half_name entries} $feeds {
    foreach group [sram_groups $entries $span] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 3]
        incr sum_y [lindex $entry 4]
      }
      set feed_net [clock_buffer gclk_sram_feed_[incr count] [[ord::get_db] findMaster sg13g2_buf_8] \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] [$block findNet $half_name]]
      foreach entry $group {
        lassign $entry name pins early pin_x pin_y
        clock_sram_buffer $name $pins $feed_net $pin_x $pin_y $early
      }
    }
  }
  utl::info FLW 918 "$count SRAM feeds"

  check_clock_fanout
}

# Fanout limit on every net of both trees, from the ports down
proc check_clock_fanout {} {
  set block [ord::get_db_block]
  set over 0
  set nets [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [clock_net_loads $net]
    if {$loads > 8} {
      incr over
      utl::warn FLW 914 "clock net [$net getName] drives $loads loads"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          ![string match *lgcp* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  if {$over} { utl::error FLW 915 "$over clock nets exceed the fanout limit of 8" }
}
