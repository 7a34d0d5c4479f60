# ============================================================================
# route_eco_stage.tcl : the post-route repair as a stage of its own
# ============================================================================

# Loads the detailed route's database in a new session, runs the repair of
# route_eco.tcl with the route stage's detailed-route arguments, and writes
# 5_2_route.odb again. The route stage's own session is not used, because the
# repair's first detailed route stopped there twice with signal 11 in pin
# access, on the router's state from the full route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Detailed-route arguments as scripts/detail_route.tcl of the flow sets them
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set ::all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

# route_eco.tcl keeps its variables in the scope of a procedure, as a hook
proc route_eco_stage {script} { source $script }
route_eco_stage [file join [file dirname [file normalize [info script]]] route_eco.tcl]

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} { error "Design has unrouted nets." }
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO STAGE DONE"
