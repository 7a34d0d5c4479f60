# ============================================================================
# route_eco.tcl : repair on extracted parasitics after detailed routing
# ============================================================================

# The routed wires and the antenna diodes add load that global routing did
# not see. Slew, capacitance, hold and setup are repaired once more on
# OpenRCX parasitics, and only the nets of new and resized cells are routed
# again. Sign-off scales the extracted capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, which the margins below cover.
set eco_slew_margin  20
set eco_cap_margin   20
set eco_setup_margin 0.10
set eco_hold_margin  0.08

orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set block [ord::get_db_block]

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report {step} {
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts [format "ECO %-7s setup %.3f ns, hold %.3f ns, slew %d, capacitance %d" $step \
    [worst_slack -max] [worst_slack -min] $slew $cap]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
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

# The stage's own loop repairs antennas only before this hook runs.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$::all_args
  incr antenna_rounds
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
eco_extract 5_2_route_repaired
eco_report after
