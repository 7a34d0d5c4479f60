# ============================================================================
# extract.tcl : OpenRCX parasitics at the sign-off corners' scaling
# ============================================================================

# Sign-off scales the extracted capacitance of the kit's nominal rules by
# 1.12 at the slow corner and by 0.88 at the fast one. Extraction changes the
# database's wires, so it runs on a copy in a session of its own.
read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_PREFIX)_slow.spef

adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(EXTRACT_PREFIX)_fast.spef
