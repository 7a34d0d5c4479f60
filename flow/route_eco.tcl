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
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts [format "ECO %-7s setup %.3f ns, hold slow %.3f ns, hold fast %.3f ns, slew %d, capacitance %d" \
    $step [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
    [worst_slack -min -corner fast] $slew $cap]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
eco_extract 5_2_route_unrepaired
eco_report before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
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
puts "ECO new or resized cells [llength $changed]"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing of changed nets
# ----------------------------------------------------------------------------
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO nets routed again $rerouted"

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

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
eco_extract 5_2_route_repaired
eco_report after
