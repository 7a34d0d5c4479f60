# ============================================================================
# spares.mk : spare group cover and its fault runs
# ============================================================================

SPARE_COVER_ODB      ?= $(FLOW_RESULTS)/6_final.odb
SPARES_REFERENCE_ODB ?=
SPARE_FAULT_DIR       = $(FLOW_WORK)/spare_faults

.PHONY: spare-cover spare-cover-faults spare-scan-faults

# Group count, mix, shape, keep-outs, ties and cover. Rev B passes the base's
# final database as SPARES_REFERENCE_ODB, so that both hold the same spares.
spare-cover:
	$(call flow_check,check_spares.tcl,check_spares,$(SPARE_COVER_ODB),SPARES_REFERENCE_ODB=$(SPARES_REFERENCE_ODB))

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The cover check must fail on the layout less every group whose centre lies
# in the west third of the core, and for the cover itself.
SPARE_COVER_FAULT_LOG = $(FLOW_LOGS)/check_spares_west_groups.log

spare-cover-faults:
	mkdir -p $(SPARE_FAULT_DIR)
	SPARE_FAULT=west_groups SPARE_FAULT_INPUT=$(SPARE_COVER_ODB) \
	  SPARE_FAULT_ODB=$(SPARE_FAULT_DIR)/west_groups.odb \
	  openroad -no_init -exit -threads 1 $(FLOW_DIR)/spare_faults.tcl
	rm -f $(SPARE_COVER_FAULT_LOG)
	-timeout 1800 $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/check_spares.tcl) \
	  RUN_LOG_NAME_STEM=check_spares_west_groups CHECK_ODB=$(SPARE_FAULT_DIR)/west_groups.odb >/dev/null
	grep '^FAIL' $(SPARE_COVER_FAULT_LOG)
	if tail -n 1 $(SPARE_COVER_FAULT_LOG) | grep -q '^CHECK FAIL' && \
	   grep -q '^FAIL: .* from the nearest complete spare group' $(SPARE_COVER_FAULT_LOG); then \
	  echo "FAULTS PASS"; else echo "FAULTS FAIL"; exit 1; fi

# The floorplan check and the scan flush must each fail on a layout with one
# spare flop put on a chain, on a clock or on the scan enable.
SPARE_SCAN_FAULTS   = flop_on_chain flop_on_clock flop_on_enable
SPARE_SCAN_FAULT_ODB ?= $(FLOW_RESULTS)/6_final.odb

spare-scan-faults:
	mkdir -p $(SPARE_FAULT_DIR)
	status=0; \
	for fault in $(SPARE_SCAN_FAULTS); do \
	  SPARE_FAULT=$$fault SPARE_FAULT_INPUT=$(SPARE_SCAN_FAULT_ODB) \
	    SPARE_FAULT_ODB=$(SPARE_FAULT_DIR)/$$fault.odb \
	    openroad -no_init -exit -threads 1 $(FLOW_DIR)/spare_faults.tcl || exit 1; \
	  log=$(FLOW_LOGS)/check_floorplan_$$fault.log; \
	  rm -f $$log; \
	  timeout 1800 $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/check_floorplan.tcl) \
	    RUN_LOG_NAME_STEM=check_floorplan_$$fault CHECK_ODB=$(SPARE_FAULT_DIR)/$$fault.odb \
	    CHECK_LEGAL=0 >/dev/null; \
	  grep '^FAIL: spare flop' $$log; \
	  if tail -n 1 $$log | grep -q '^CHECK FAIL' && grep -q '^FAIL: spare flop' $$log; then \
	    echo "FAULT $$fault caught by the floorplan check"; \
	  else echo "FAULT $$fault missed by the floorplan check (see $$log)"; status=1; fi; \
	  log=$(SPARE_FAULT_DIR)/scan_flush_$$fault.log; \
	  tests/scan/scan_flush.py $(SPARE_FAULT_DIR)/$$fault.odb >$$log 2>&1; \
	  grep 'spare flop' $$log; \
	  if tail -n 1 $$log | grep -q '^SCAN FAIL' && grep -q 'spare flop' $$log; then \
	    echo "FAULT $$fault caught by the scan flush"; \
	  else echo "FAULT $$fault missed by the scan flush (see $$log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "FAULTS PASS"; else echo "FAULTS FAIL"; exit 1; fi
