# ============================================================================
# route_fix.tcl : last setup, slew and capacitance misses of the routed layout
# ============================================================================

# A stage of its own after the post-route repair (route_eco.tcl), on its
# result 5_2_route_repaired.odb. It writes 5_2_route.odb only if it changed
# anything, and fails unless the layout meets setup, hold, slew and
# capacitance on its extraction at the end.
#
# Why the stage exists: once the post-route repair has read extracted
# parasitics, the resizer has no estimate for a net that it changes and times
# it by wire-load models (EST-0027). The kit's Liberty names no default model,
# and the repair's own figures (below) read as if a changed net had no wire;
# this was not traced inside the tool. In the Rev B build of commit a26b530
# the repair's last two rounds left setup at -0.048 ns on the path
# u_list_reader/table_odd to bank 6's A_WEN, whose drivers were a nand2_2 into
# 0.282 pF and a buf_2 into 0.404 pF (slews of 1.4 and 1.3 ns): its only move
# there was a pin swap, which it judged +0.165 ns. It also counted five slew
# misses as repaired without a change: two sg13g2_nand3_1 in u_edge_store,
# each driving one wire of about 500 um (2.61 and 2.51 ns against 2.507 ns).
#
# This stage decides every change itself from the extracted timing and judges
# it by a fresh extraction only:
#  - each driver of a pin over its slew or capacitance limit, and
#  - on each path that has less than fix_setup_margin of setup slack at the
#    slow corner, each driver whose output slew exceeds fix_path_slew,
# is replaced by the smallest size of its family whose Liberty capacitance
# limit is at least fix_load_factor times the driver's extracted load. A
# register, a clock gate, a delay cell or a cell whose family has no such size
# keeps its size, and a buffer of the smallest such size stands beside it and
# drives its net instead. Every other cell is locked while the new and resized
# cells are legalised, and only the nets of those cells are routed again.
# Clock nets and buffers, spare cells and their ties are dont_touch and are
# never chosen.
set fix_setup_margin 0.05
set fix_path_slew    0.50
set fix_load_factor  4.0
set fix_path_count   200
set fix_rounds       3

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::fix_script_dir [file dirname [file normalize [info script]]]
# Clock-tree cell test and skew measure of the post-route repair
source $::fix_script_dir/clock_route.tcl

# Detailed-route arguments as route_eco_stage.tcl sets them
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
set route_args [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set route_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# ----------------------------------------------------------------------------
# Extraction and judgement
# ----------------------------------------------------------------------------
proc fix_extract {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  orfs_write_db $odb
  set ::env(EXTRACT_ODB)    $odb
  set ::env(EXTRACT_PREFIX) $::env(RESULTS_DIR)/$name
  exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 $::fix_script_dir/extract.tcl \
    >& $::env(LOG_DIR)/5_2_$name.extract.log
  read_spef -corner slow $::env(RESULTS_DIR)/${name}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${name}_fast.spef
  file delete $odb
}

# Pins named in a report_check_types listing of violators
proc fix_violating_pins {flag} {
  sta::redirect_string_begin
  report_check_types $flag -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 941 "route_fix: unparsed line of report_check_types $flag: $line"
    }
  }
  return $pins
}

proc fix_report {step} {
  set setup     [worst_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set slew      [sta::max_slew_violation_count]
  set cap       [sta::max_capacitance_violation_count]
  lassign [eco_clock_skew] low mean high skew
  puts [format "FIX %-7s setup %.3f ns, hold slow %.3f ns, hold fast %.3f ns, slew %d, capacitance %d, gclk %.3f to %.3f ns, skew %.3f ns" \
    $step $setup $hold_slow $hold_fast $slew $cap $low $high $skew]
  return [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $cap == 0}]
}

# ----------------------------------------------------------------------------
# Liberty capacitance limits of the slow corner
# ----------------------------------------------------------------------------
set fix_cap_limits [dict create]
foreach file $::env(SLOW_LIB_FILES) {
  if {![string match *sg13g2_stdcell* [file tail $file]]} continue
  set handle [open $file]
  set cell ""
  set pin  ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} { set pin ""; continue }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set fix_cap_limits $cell/$pin $value
    }
  }
  close $handle
}
if {![dict size $fix_cap_limits]} { utl::error FLW 942 "route_fix: no max_capacitance read from the slow Liberty files" }

# Smallest member of a family ("sg13g2_buf") whose limit on the pin is at
# least the given capacitance, or "" if none
proc fix_size_for {stem pin_name needed} {
  set choice ""
  set best ""
  dict for {key limit} $::fix_cap_limits {
    lassign [split $key /] master pin
    if {$pin ne $pin_name || [regsub {_[0-9]+$} $master {}] ne $stem} continue
    if {$limit < $needed} continue
    if {$best eq "" || $limit < $best} {
      set best $limit
      set choice $master
    }
  }
  return $choice
}

# ----------------------------------------------------------------------------
# Drivers to change
# ----------------------------------------------------------------------------
# Output pin (odb iterm) that drives the net of an STA pin name
proc fix_driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return NULL }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return NULL }
  if {[$iterm isOutputSignal]} { return $iterm }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return NULL
}

proc fix_candidates {} {
  set drivers [dict create]
  foreach flag {-max_slew -max_capacitance} {
    foreach pin [fix_violating_pins $flag] {
      set iterm [fix_driver_of $pin]
      if {$iterm eq "NULL"} {
        puts "FIX no cell drives $pin ($flag); left"
        continue
      }
      dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] "$flag at $pin"
    }
  }
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count $::fix_path_count \
              -endpoint_path_count 1 -slack_max $::fix_setup_margin -sort_by_slack]
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    set endpoint [get_full_name [lindex $pins 0]]
    # From the endpoint back to the launching register: the first input pin
    # after the endpoint that is a clock pin ends the data path.
    foreach pin [lrange $pins 1 end] {
      if {[sta::pin_direction $pin] eq "input"} {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} break
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $::fix_path_slew} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $drivers $key]} {
        # PathEnd slack is in seconds
        dict set drivers $key [format "slew %.3f ns on the path to %s (slack %.3f ns)" \
          $slew $endpoint [expr {1e9 * [$path_end slack]}]]
      }
    }
  }
  return $drivers
}

# Size up, or a buffer beside the driver. Returns 1 if the layout changed.
proc fix_driver {key reason round} {
  set block [ord::get_db_block]
  set slash [string last / $key]
  set inst_name [string range $key 0 [expr {$slash - 1}]]
  set pin_name  [string range $key [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 943 "route_fix: instance $inst_name not found" }
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {[$inst isDoNotTouch] || $net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]} {
    puts "FIX round $round $key ($reason): dont_touch, left"
    return 0
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} { utl::error FLW 944 "route_fix: net [$net getName] not found in timing" }
  set load [expr {1e12 * [$sta_net capacitance [sta::find_scene slow] max]}]
  set needed [expr {$::fix_load_factor * $load}]

  set fixed [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
                   [string match *lgcp* $master] || [string match sg13g2_dlygate* $master] ||
                   [string match sg13g2_tie* $master] || [string match sg13g2_antenna* $master]}]
  if {!$fixed} {
    set choice [fix_size_for [regsub {_[0-9]+$} $master {}] $pin_name $needed]
    if {$choice ne "" && $choice ne $master} {
      set limit [dict get $::fix_cap_limits $master/$pin_name]
      if {[dict get $::fix_cap_limits $choice/$pin_name] > $limit} {
        replace_cell $inst_name $choice
        puts [format "FIX round %d %s %.3f pF (%s): %s to %s" $round $key $load $reason $master $choice]
        return 1
      }
    }
  }
  set buffer [fix_size_for sg13g2_buf X $needed]
  if {$buffer eq ""} { set buffer sg13g2_buf_16 }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  incr ::fix_buffer_count
  insert_buffer -net $sta_net -buffer_cell $buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name route_fix_buffer_$::fix_buffer_count -net_name route_fix_net_$::fix_buffer_count
  puts [format "FIX round %d %s %.3f pF (%s): %s beside it" $round $key $load $reason $buffer]
  return 1
}
set ::fix_buffer_count 0

# Clock nets and clock-tree cells, from the ports down, held or freed
proc fix_hold_clocks {flag} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm gclk] getNet] [[$block findBTerm fclk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch $flag
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco_clock_tree_cell $inst]} {
        $inst setDoNotTouch $flag
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set changed_any 0
set clean 0
for {set round 1} {$round <= $fix_rounds + 1} {incr round} {
  fix_extract 5_2_route_fix_$round
  if {[fix_report "round$round"]} {
    set clean 1
    break
  }
  if {$round > $fix_rounds} break

  set candidates [fix_candidates]
  puts "FIX round $round drivers chosen [dict size $candidates]"
  if {![dict size $candidates]} break

  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  fix_hold_clocks 1
  global_route -start_incremental
  set edits 0
  dict for {key reason} $candidates { incr edits [fix_driver $key $reason $round] }
  if {!$edits} {
    global_route -end_incremental
    fix_hold_clocks 0
    break
  }
  set changed_any 1

  # New and resized cells are legalised with every other cell locked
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
  puts "FIX round $round new or resized cells [llength $changed]"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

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
  puts "FIX round $round nets routed again $rerouted"
  global_route -end_incremental
  detailed_route {*}$route_args
  set antenna_rounds 0
  fix_hold_clocks 0
  while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {!$clean} {
  error "route_fix: misses remain after [expr {$round - 1}] rounds (see the last FIX line)"
}
# Nets whose extracted resistors do not join all their pins (route_eco.tcl)
set listing $::env(RESULTS_DIR)/5_2_route_fix_${round}_rc_opens.txt
puts [exec python3 $::fix_script_dir/rc_opens.py $::env(RESULTS_DIR)/5_2_route_fix_${round}_slow.spef $listing]
if {[string trim [exec cat $listing]] ne ""} {
  error "route_fix: nets with an open RC network: [string trim [exec cat $listing]]"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} { error "Design has unrouted nets." }
if {$changed_any} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "FIX wrote 5_2_route.odb"
} else {
  puts "FIX nothing to change; 5_2_route.odb is the post-route repair's"
}
puts "FIX STAGE DONE"
