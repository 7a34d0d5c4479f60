# ============================================================================
# route_eco.tcl : repair on extracted parasitics after detailed routing
# ============================================================================

# The routed wires and the antenna diodes add load that global routing did
# not see. Slew, capacitance, hold and setup are repaired once more on
# extracted parasitics, scaled as sign-off scales them, and only the nets of
# new and resized cells are routed again.
set eco_slew_margin  20
set eco_cap_margin   20
set eco_setup_margin 0.05
set eco_hold_margin  0.08

set ::eco_skew_goal 0.50

set block [ord::get_db_block]
set ::eco_script_dir [file dirname [file normalize [info script]]]
source $::eco_script_dir/clock_route.tcl

proc eco_extract {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  orfs_write_db $odb
  set ::env(EXTRACT_ODB)    $odb
  set ::env(EXTRACT_PREFIX) $::env(RESULTS_DIR)/$name
  exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 $::eco_script_dir/extract.tcl \
    >& $::env(LOG_DIR)/5_2_$name.extract.log
  read_spef -corner slow $::env(RESULTS_DIR)/${name}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${name}_fast.spef
}

# Nets whose extracted resistors do not join all their pins. In a Rev B build
# of release 1.1 the spare tie net spare_g046_lo2 was extracted with its
# driver on a node of its own from the first detailed route on, although its
# wire touched every pin; no timing figure showed it, and sign-off's parasitics
# check failed on it. Such a net has its wire routed again in the next round,
# and a spare tie net gives one load to another tie cell first (below).
proc eco_rc_opens {name} {
  set listing $::env(RESULTS_DIR)/${name}_rc_opens.txt
  set output [exec python3 $::eco_script_dir/rc_opens.py $::env(RESULTS_DIR)/${name}_slow.spef $listing]
  puts $output
  set handle [open $listing]
  set nets [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $nets {}]
}

# The router lays the same wire again for a net whose pins are unchanged: in a
# trial on the Rev B route of the first 1.1 build, spare_g046_lo2 was routed
# again in each of four rounds with the identical 44 shapes and stayed split,
# the tie cell's first segment, which ends on the pin of its nearest load,
# apart from the rest. The loads of a spare tie net are interchangeable, so
# for such a net the load whose pin lies nearest to the net's own tie cell is
# moved to the tie cell of the same group and level that has the fewest loads,
# below eight (the fanout limit), and both nets are routed again. Done by hand
# on a copy of that database, this gave an extraction without an open; moving
# the load nearest to the receiving tie cell instead left the split in place.
# Returns the receiving net, or NULL if the net is no spare tie net or no tie
# cell has room.
proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_tie_load_move {net round} {
  set name [$net getName]
  if {![regexp {^(spare_g[0-9]+_)(lo|hi)[0-9]+$} $name -> group level]} { return NULL }
  set block [ord::get_db_block]
  set best NULL
  set best_loads 8
  for {set index 0} {$index < 16} {incr index} {
    set other [$block findNet $group$level$index]
    if {$other eq "NULL" || $other eq $net} continue
    set loads 0
    foreach iterm [$other getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads < $best_loads} {
      set best $other
      set best_loads $loads
    }
  }
  if {$best eq "NULL"} {
    puts "ECO round $round spare tie net $name: no tie cell of $group$level* has room for a load"
    return NULL
  }
  set tie NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set tie $iterm } }
  if {$tie eq "NULL"} { return NULL }
  lassign [eco_pin_centre $tie] tie_x tie_y
  set moved NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [eco_pin_centre $iterm] x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    if {$moved eq "NULL" || $distance < $nearest} {
      set moved $iterm
      set nearest $distance
    }
  }
  if {$moved eq "NULL"} { return NULL }
  set inst [$moved getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch] [$best isDoNotTouch]]
  # A dont_touch instance or net refuses the change (ODB-0370)
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $best setDoNotTouch 0
  $moved disconnect
  $moved connect $best
  lassign $held inst_held net_held best_held
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
  $best setDoNotTouch $best_held
  puts "ECO round $round spare tie load [$inst getName]/[[$moved getMTerm] getName] moved from $name to [$best getName] ($best_loads loads before)"
  return $best
}

proc eco_report {step} {
  set setup     [worst_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set slew      [sta::max_slew_violation_count]
  set cap       [sta::max_capacitance_violation_count]
  lassign [eco_clock_skew] low mean high skew
  puts [format "ECO %-7s setup %.3f ns, hold slow %.3f ns, hold fast %.3f ns, slew %d, capacitance %d, gclk %.3f to %.3f ns, skew %.3f ns" \
    $step $setup $hold_slow $hold_fast $slew $cap $low $high $skew]
  return [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $cap == 0 &&
                $skew <= $::eco_skew_goal}]
}

# ----------------------------------------------------------------------------
# Clock trees held
# ----------------------------------------------------------------------------
# The trees were balanced at the clock tree stage. Their nets and buffers are
# dont_touch during the repair, so that it neither buffers nor resizes them
# and no clock net is routed again. Clock gates and registers keep their size
# through dont_use of their cell families instead, because a resized one would
# take its clock net with it, and hold repair refuses a dont_touch load.
set clock_families {}
set nets [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[eco_clock_tree_cell $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]] &&
        ![$master isBlock] && ![eco_clock_antenna $inst]} {
      dict set clock_families [regsub {_[0-9]+$} [$master getName] {_*}] 1
    }
  }
}

# Clock nets and buffers of both trees, from the ports down, held or freed
proc eco_hold_clocks {flag} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
  set net_count 0
  set buffer_count 0
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch $flag
    incr net_count
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        $inst setDoNotTouch $flag
        incr buffer_count
      }
      if {[eco_clock_tree_cell $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [list $net_count $buffer_count]
}
lassign [eco_hold_clocks 1] held_nets held_buffers
puts "ECO clock nets held $held_nets, buffers $held_buffers, fixed sizes [join [dict keys $clock_families] { }]"

# ----------------------------------------------------------------------------
# Drivers over their load on the extraction
# ----------------------------------------------------------------------------
# The resizer judges a net by its own Steiner estimate, which on the
# stage-split run of commit 7ef9198 missed the detour of six write-data nets of
# u_append_odd around the edge banks: 0.38 pF extracted, 0.3 pF allowed, and
# repair_design counted them as repaired without a change. A trial of this
# stage on that run's routed database left one repair buffer at 0.31 pF
# against 0.30 pF in the same way. So each round first reads every driver's
# load from the round's extraction, and a driver over the repair's margin is
# sized up within its family to the smallest size whose limit the load keeps
# the margin to. A register or clock gate, which keeps its size (above), or a
# cell with no such size gets a buffer beside it that drives the net. Delay
# cells are left to the repair, since their size is their delay.
set eco_driver_buffer sg13g2_buf_4
set ::eco_driver_count 0
set eco_cap_limits [dict create]
foreach file $::env(SLOW_LIB_FILES) {
  if {![string match *sg13g2_stdcell* [file tail $file]]} continue
  set handle [open $file]
  set cell ""
  set pin  ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} { set pin ""; continue }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set eco_cap_limits $cell/$pin $value
    }
  }
  close $handle
}
if {![dict size $eco_cap_limits]} { utl::error FLW 933 "no max_capacitance read from the slow Liberty files" }

proc eco_driver_loads {families limits margin buffer excluded} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set sized 0
  set added 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    if {![string match sg13g2_* $master] || [string match sg13g2_dlygate* $master] ||
        [string match sg13g2_antenna* $master] || [string match sg13g2_tie* $master] ||
        [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    set fixed 0
    foreach family $families {
      if {[string match $family $master]} { set fixed 1 }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]} continue
      set pin_name [[$iterm getMTerm] getName]
      set key $master/$pin_name
      if {![dict exists $limits $key]} { utl::error FLW 934 "no capacitance limit for $key" }
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} { utl::error FLW 935 "net [$net getName] not found in timing" }
      set load [expr {1e12 * [$sta_net capacitance $scene max]}]
      set limit [dict get $limits $key]
      set allowed [expr {1.0 - $margin / 100.0}]
      if {$load <= $allowed * $limit} continue

      # Smallest size of the family that keeps the margin
      set choice ""
      if {!$fixed} {
        set stem [regsub {_[0-9]+$} $master {}]
        set best ""
        dict for {other other_limit} $limits {
          lassign [split $other /] other_master other_pin
          if {$other_pin ne $pin_name || [regsub {_[0-9]+$} $other_master {}] ne $stem} continue
          if {$other_master in $excluded || $other_limit <= $limit} continue
          if {$load > $allowed * $other_limit} continue
          if {$best eq "" || $other_limit < $best} {
            set best $other_limit
            set choice $other_master
          }
        }
      }
      if {$choice ne ""} {
        replace_cell [$inst getName] $choice
        puts [format "ECO driver %s/%s %.3f pF against %.3f pF: %s to %s" \
          [$inst getName] $pin_name $load $limit $master $choice]
        incr sized
        break
      }
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -net $sta_net -buffer_cell $buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_drive_buffer_[incr ::eco_driver_count] -net_name eco_drive_net_$::eco_driver_count
      puts [format "ECO driver %s/%s %.3f pF against %.3f pF: buffer beside it" \
        [$inst getName] $pin_name $load $limit]
      incr added
    }
  }
  return [list $sized $added]
}

# A second round repairs what the first left, mostly new buffers whose
# nets the resizer could only estimate without wires.
set extracted 5_2_route_unrepaired
# The clock chains are corrected in the first two rounds only. A third round,
# if the second leaves a miss, repairs on an extraction whose clock nets no
# longer change: in a trial of two rounds the second round's chain changes,
# whose nets the hold repair could only estimate, left hold at fast 25 ps
# short after routing. A fourth round runs only if the third leaves a miss.
set eco_rounds       4
set eco_clock_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {

  # --------------------------------------------------------------------------
  # Extraction
  # --------------------------------------------------------------------------
  eco_extract $extracted
  set rc_opens [eco_rc_opens $extracted]
  if {[eco_report "round$round"] && ![llength $rc_opens]} break

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # The resizer sizes a new net without its wire, and in the first clean build
  # a second round strung sg13g2_buf_1 repeaters along a 400 fF bank address
  # net (2 ns). The two weakest buffers are left out here.
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  set_dont_use [dict keys $clock_families]
  global_route -start_incremental

  # Clock branches and fixed-size drivers first, on the extracted parasitics
  # that the round began with. Clock nets are freed only for the chains.
  set ::eco_clock_changed_nets {}
  if {$round <= $eco_clock_rounds} {
    eco_hold_clocks 0
    eco_clock_balance "ECO round $round clock"
    eco_hold_clocks 1
  }
  lassign [eco_driver_loads [dict keys $clock_families] $eco_cap_limits $eco_cap_margin \
    $eco_driver_buffer {sg13g2_buf_1 sg13g2_buf_2}] driver_sized driver_buffers
  puts "ECO round $round drivers sized up $driver_sized, buffered $driver_buffers"

  # Delay cells serve the hold repair only. With the two weakest buffers left
  # out, the design repair took sg13g2_dlygate4sd3_1 as a fanout buffer, and in
  # Rev B one drove a routed net of ten loads (0.425 pF against 0.300 pF, 2.8 ns
  # slew), which only the next extraction showed.
  set_dont_use sg13g2_dlygate*
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  unset_dont_use sg13g2_dlygate*
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose

  # --------------------------------------------------------------------------
  # Placement of new and resized cells
  # --------------------------------------------------------------------------
  # Every other cell is locked, so that routed neighbours stay where they are.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO round $round new or resized cells [llength $changed]"

  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  # The new chain cells are held with the clock (ODB-0383), so their supply
  # pins are connected while the clock is free.
  eco_hold_clocks 0
  global_connect
  eco_hold_clocks 1

  # --------------------------------------------------------------------------
  # Routing of changed nets
  # --------------------------------------------------------------------------
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  # Clock nets stay dont_touch; those that the chains changed are routed again
  foreach name [lsort -unique $::eco_clock_changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  # Nets with an open RC network, dont_touch ones too: only their wire goes.
  # A spare tie net gives one load to another tie cell, and both are routed.
  foreach name $rc_opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set nets [list $net]
    set receiving [eco_tie_load_move $net $round]
    if {$receiving ne "NULL"} { lappend nets $receiving }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "ECO round $round nets routed again $rerouted, [llength $rc_opens] of them for an open RC network"

  global_route -end_incremental
  detailed_route {*}$::all_args

  # Rerouted long nets break antenna rules again, and the stage's own repair
  # loop has run before this hook. Diodes placed on the global route instead
  # blocked a neighbour's pin access (DRT-1231) in a trial on the first route.
  # Clock nets that the chains changed are routed again too, and a diode on
  # one needs the net free.
  set antenna_rounds 0
  eco_hold_clocks 0
  while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }
  eco_hold_clocks 1

  set extracted 5_2_route_repaired_$round
}

eco_hold_clocks 0

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$round > $eco_rounds} {
  eco_extract $extracted
  eco_report after
  set rc_opens [eco_rc_opens $extracted]
}
if {[llength $rc_opens]} {
  error "ECO: [llength $rc_opens] nets keep an open RC network after the last round, first [lindex $rc_opens 0]"
}
