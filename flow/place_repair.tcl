# ============================================================================
# place_repair.tcl : SRAM pin buffers and setup repair after resizing
# ============================================================================

# SRAM pin buffers
# They go in ahead of setup repair, so that repair sees their delay.
source [file join [file dirname $::env(POST_RESIZE_TCL)] sram_pins.tcl]

# Setup repair
# The stock flow repairs only after the clock tree. Repairing here, at the
# slow corner in the functional mode, shows what the RTL leaves before the
# tree adds its own latency.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -setup_margin 0.0 -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Buffers from repair_design and repair_timing come without supply
# connections, which ORFS makes again only at the clock tree stage.
global_connect
