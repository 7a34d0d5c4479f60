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

set block [ord::get_db_block]
set ::eco_script_dir [file dirname [file normalize [info script]]]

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

proc eco_report {step} {
  set setup     [worst_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set slew      [sta::max_slew_violation_count]
  set cap       [sta::max_capacitance_violation_count]
  puts [format "ECO %-7s setup %.3f ns, hold slow %.3f ns, hold fast %.3f ns, slew %d, capacitance %d" \
    $step $setup $hold_slow $hold_fast $slew $cap]
  return [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $cap == 0}]
}

# ----------------------------------------------------------------------------
# Clock trees held
# ----------------------------------------------------------------------------
# The trees were balanced at the clock tree stage. Their nets and buffers are
# dont_touch during the repair, so that it neither buffers nor resizes them
# and no clock net is routed again. Clock gates and registers keep their size
# through dont_use of their cell families instead, because a resized one would
# take its clock net with it, and hold repair refuses a dont_touch load.
set clock_nets    [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
set clock_buffers {}
set clock_families {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend clock_buffers $inst
    } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_antenna* $master]} {
      dict set clock_families [regsub {_[0-9]+$} $master {_*}] 1
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
        [string match *lgcp* $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend clock_nets [$output getNet] }
    }
  }
}
foreach net $clock_nets { $net setDoNotTouch 1 }
foreach inst $clock_buffers { $inst setDoNotTouch 1 }
puts "ECO clock nets held [llength $clock_nets], buffers [llength $clock_buffers], fixed sizes [join [dict keys $clock_families] { }]"

# A second round repairs what the first left, mostly new buffers whose
# nets the resizer could only estimate without wires.
set extracted 5_2_route_unrepaired
for {set round 1} {$round <= 2} {incr round} {

  # --------------------------------------------------------------------------
  # Extraction
  # --------------------------------------------------------------------------
  eco_extract $extracted
  if {[eco_report "round$round"]} break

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

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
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
  global_connect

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
  puts "ECO round $round nets routed again $rerouted"

  global_route -end_incremental
  detailed_route {*}$::all_args

  # Rerouted long nets break antenna rules again, and the stage's own repair
  # loop has run before this hook. Diodes placed on the global route instead
  # blocked a neighbour's pin access (DRT-1231) in a trial on the first route.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }

  set extracted 5_2_route_repaired_$round
}

foreach net $clock_nets { $net setDoNotTouch 0 }
foreach inst $clock_buffers { $inst setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$round > 2} {
  eco_extract $extracted
  eco_report after
}
