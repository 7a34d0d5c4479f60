# ============================================================================
# route.tcl : layer and overflow checks, antenna repair
# ============================================================================

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------
# The detailed router takes its layers from the database, and TopMetal1 holds
# the supply pins.
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
puts "ROUTE signal layers up to $top_layer"
if {$top_layer ne $::env(MAX_ROUTING_LAYER)} {
  error "signal routing reaches $top_layer, planned $::env(MAX_ROUTING_LAYER)"
}

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# The resizer's own incremental routes write congestion.rpt as well, so a
# report left by an earlier step says nothing of the final state. An empty
# incremental route checks the whole design again, stops on any overflow
# unless it is allowed, and writes its own report only where it overflows.
proc check_route_overflow {step} {
  set path $::env(REPORTS_DIR)/congestion_check_$step.rpt
  file delete -force $path
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $path {*}$::route_congestion_args

  set overflow 0
  set gcells 0
  if {[file exists $path]} {
    set report [open $path]
    while {[gets $report line] >= 0} {
      if {[regexp {overflow:\s*(-?\d+)} $line -> amount]} {
        incr overflow $amount
        incr gcells
      }
    }
    close $report
  }
  puts "ROUTE overflow $step $overflow in $gcells gcells"
  if {$overflow > 0 && $::route_congestion_args eq ""} {
    error "global route ends with $overflow overflow in $gcells gcells, see [file tail $path]"
  }
}

# ROUTE_ALLOW_OVERFLOW=1 lets a trial on a congested placement go on to
# detailed routing. Every incremental route needs the flag again.
set ::route_congestion_args {}
if {[env_var_equals ROUTE_ALLOW_OVERFLOW 1]} { set ::route_congestion_args -allow_congestion }

check_route_overflow global

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
# Diodes go in with a ratio margin so that detailed routing, which leaves the
# guides here and there, rarely needs a repair of its own.
set antenna_before [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log]
puts "ROUTE antenna nets before repair $antenna_before"

repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) \
  {*}$::route_congestion_args
check_placement -verbose

set antenna_after [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "ROUTE antenna nets after repair $antenna_after"

# The diodes reroute their nets.
check_route_overflow antenna

write_guides $::env(RESULTS_DIR)/route.guide
