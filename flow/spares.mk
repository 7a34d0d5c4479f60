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
# The cover check must fail on each fault below, and for the finding that the
# fault plants: every group whose centre lies in the west third of the core
# removed, one gate of a group removed, one gate moved 50 um, nine inputs on
# one tie net, one input left open, a group moved into a macro halo and one
# onto a placement blockage.
SPARE_COVER_FAULTS = west_groups member_missing member_far tie_overload input_untied \
                     group_in_halo group_on_blockage

spare-cover-faults:
	mkdir -p $(SPARE_FAULT_DIR)
	status=0; \
	for fault in $(SPARE_COVER_FAULTS); do \
	  case $$fault in \
	    west_groups)       finding='from the nearest complete spare group' ;; \
	    member_missing)    finding='lack part of the mix' ;; \
	    member_far)        finding='from its group centre' ;; \
	    tie_overload)      finding='tie cells serve more than' ;; \
	    input_untied)      finding='spare inputs are not tied' ;; \
	    group_in_halo)     finding='inside a macro halo' ;; \
	    group_on_blockage) finding='placement blockage' ;; \
	  esac; \
	  if ! SPARE_FAULT=$$fault SPARE_FAULT_INPUT=$(SPARE_COVER_ODB) \
	       SPARE_FAULT_ODB=$(SPARE_FAULT_DIR)/$$fault.odb \
	       openroad -no_init -exit -threads 1 $(FLOW_DIR)/spare_faults.tcl; then \
	    echo "FAULT $$fault could not be made"; status=1; continue; fi; \
	  log=$(FLOW_LOGS)/check_spares_$$fault.log; \
	  rm -f $$log; \
	  timeout 1800 $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/check_spares.tcl) \
	    RUN_LOG_NAME_STEM=check_spares_$$fault CHECK_ODB=$(SPARE_FAULT_DIR)/$$fault.odb >/dev/null; \
	  grep '^FAIL' $$log | sed "s/^/FAULT $$fault: /"; \
	  if tail -n 1 $$log | grep -q '^CHECK FAIL' && grep -q "^FAIL: .*$$finding" $$log; then \
	    echo "FAULT $$fault caught"; \
	  else echo "FAULT $$fault missed (see $$log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "FAULTS PASS"; else echo "FAULTS FAIL"; exit 1; fi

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
