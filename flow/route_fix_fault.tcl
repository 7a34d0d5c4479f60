# ============================================================================
# route_fix_fault.tcl : a start for route_fix.tcl whose misses it may not mend
# ============================================================================

# Copies a post-route repair's result with every instance set dont_touch, so
# that route_fix.tcl finds its misses but may change no driver. On such a
# start the stage must fail and write no database (make route-fix-fault).
read_db $::env(FIX_FAULT_INPUT)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 1
  incr count
}
puts "route_fix fault: $count instances set dont_touch"
write_db $::env(FIX_FAULT_ODB)
