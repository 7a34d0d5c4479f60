# ============================================================================
# revb.mk : Rev B layout from the base's final netlist
# ============================================================================

REVB_BASE    ?= $(abspath build/flow/results/ihp-sg13g2/erodium_bin/base)
REVB_WORK    ?= $(abspath build/flow_revb)
REVB_START    = $(REVB_WORK)/start
REVB_RESULTS  = $(REVB_WORK)/results/ihp-sg13g2/erodium_bin/base
REVB_LOGS     = $(REVB_WORK)/logs/ihp-sg13g2/erodium_bin/base
REVB_CONFIG   = signoff/erodium_bin_revb.toml
REVB_OUT      = build/signoff/erodium_bin_revb

REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REVB_WORK) NUM_CORES=4

# ----------------------------------------------------------------------------
# Start netlist
# ----------------------------------------------------------------------------
# A new start removes every Rev B database through the synthesis stamp.
$(REVB_START)/erodium_bin.v: $(REVB_BASE)/6_final.odb $(FLOW_DIR)/revb_netlist.tcl
	mkdir -p $(REVB_START) $(REVB_RESULTS)
	rm -f $(REVB_RESULTS)/synth.scripts $@
	$(REVB_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/revb_netlist.tcl) \
	  RUN_LOG_NAME_STEM=revb_netlist REVB_BASE_ODB=$(REVB_BASE)/6_final.odb \
	  REVB_START_DIR=$(REVB_START)
	test -s $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The project's targets run in the Rev B work folder at 96% of the base core
# height. Synthesis copies the start netlist, and the chains are checked
# instead of stitched.
REVB_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(REVB_WORK) NUM_CORES=4 \
            BLOCK_HEIGHT_SCALE=0.96 BLOCK_CORE_SIZE="$$(cat $(REVB_START)/core_size.txt)" \
            SYNTH_NETLIST_FILES=$(REVB_START)/erodium_bin.v \
            REVB_CHAINS=$(REVB_START)/scan_chains.txt \
            POST_GLOBAL_PLACE_TCL=$(abspath $(FLOW_DIR)/revb_chains.tcl)

.PHONY: revb-synth revb-floorplan revb-place revb-cts revb-route revb-finish revb-pins

# The chain hook stands in for scan_stitch.tcl, so a change removes the
# placement as well.
$(REVB_RESULTS)/place.scripts: $(FLOW_DIR)/revb_chains.tcl

# ORFS's netlist entry writes no canonical RTLIL, so each later call would copy
# the netlist and the SDC again and rebuild every stage. An empty RTLIL and
# fresh dates on the copies, in the order of their rules, prevent that.
$(REVB_RESULTS)/1_synth.odb: $(REVB_START)/erodium_bin.v
	$(REVB_MAKE) synth
	touch $(REVB_RESULTS)/1_1_yosys_canonicalize.rtlil
	touch $(REVB_RESULTS)/1_2_yosys.v $(REVB_RESULTS)/1_2_yosys.sdc
	touch $(REVB_RESULTS)/1_synth.odb $(REVB_RESULTS)/1_synth.sdc

revb-synth: $(REVB_RESULTS)/1_synth.odb

revb-floorplan: revb-synth
	$(REVB_MAKE) floorplan
	$(MAKE) --no-print-directory revb-pins REVB_PINS_ODB=2_floorplan.odb

revb-place: revb-floorplan
	$(REVB_MAKE) place

revb-cts: revb-place
	$(REVB_MAKE) cts

revb-route: revb-cts
	$(REVB_MAKE) route

revb-finish: revb-cts
	$(REVB_MAKE) finish

# Clock report on the global route, with placement parasitics as the script
# takes them when no SPEF is given
REVB_CLOCK_ODB ?= 5_1_grt.odb
REVB_CLOCK_LOG  = $(REVB_LOGS)/clock_report_revb.log

.PHONY: revb-clock

revb-clock:
	rm -f $(REVB_CLOCK_LOG)
	$(REVB_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report_revb CLOCK_REPORT_ODB=$(REVB_RESULTS)/$(REVB_CLOCK_ODB)
	tail -n 1 $(REVB_CLOCK_LOG) | grep -qx 'CLOCK PASS'

# ----------------------------------------------------------------------------
# Pins against the base
# ----------------------------------------------------------------------------
REVB_PINS_ODB ?= 6_final.odb
REVB_PINS_LOG  = $(REVB_LOGS)/check_pins_revb.log

revb-pins:
	rm -f $(REVB_PINS_LOG)
	timeout 600 $(REVB_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/check_pins_revb.tcl) \
	  RUN_LOG_NAME_STEM=check_pins_revb PINS_BASE_ODB=$(REVB_BASE)/6_final.odb \
	  PINS_ODB=$(REVB_RESULTS)/$(REVB_PINS_ODB)
	tail -n 1 $(REVB_PINS_LOG) | grep -qx 'CHECK PASS'

# The check must fail on a layout with two north pins swapped, on one with a
# west pin moved and on one with a row more than the 4% height rule allows,
# each made from the Rev B floorplan.
REVB_PIN_FAULTS = north_order west_moved one_row_more
REVB_FAULT_DIR  = $(REVB_WORK)/pin_faults

.PHONY: revb-pins-faults

revb-pins-faults:
	mkdir -p $(REVB_FAULT_DIR)
	for fault in $(REVB_PIN_FAULTS); do \
	  PINS_ODB=$(REVB_RESULTS)/2_floorplan.odb PIN_FAULT=$$fault \
	    PIN_FAULT_ODB=$(REVB_FAULT_DIR)/$$fault.odb \
	    openroad -no_init -exit $(FLOW_DIR)/revb_bad_pins.tcl || exit 1; \
	  rm -f $(REVB_LOGS)/check_pins_$$fault.log; \
	  timeout 600 $(REVB_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/check_pins_revb.tcl) \
	    RUN_LOG_NAME_STEM=check_pins_$$fault PINS_BASE_ODB=$(REVB_BASE)/6_final.odb \
	    PINS_ODB=$(REVB_FAULT_DIR)/$$fault.odb >/dev/null; \
	  grep '^FAIL' $(REVB_LOGS)/check_pins_$$fault.log; \
	  tail -n 1 $(REVB_LOGS)/check_pins_$$fault.log | grep -q '^CHECK FAIL' || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# As for the base, each step runs with -k and the target fails at the end.
REVB_STEPS = signoff-revb-build signoff-revb-pins signoff-revb-floorplan \
             signoff-revb-views signoff-revb-run signoff-revb-clock signoff-revb-spares

.PHONY: signoff-revb $(REVB_STEPS) feed-points-revb

signoff-revb:
	rm -rf $(REVB_WORK)/results $(REVB_WORK)/logs $(REVB_WORK)/reports $(REVB_WORK)/objects
	$(MAKE) --no-print-directory -k $(REVB_STEPS)

signoff-revb-build:
	$(MAKE) --no-print-directory revb-finish

signoff-revb-pins:
	$(MAKE) --no-print-directory revb-pins REVB_PINS_ODB=6_final.odb

signoff-revb-floorplan:
	$(REVB_MAKE) signoff-floorplan

# Views before the sign-off run, for its rebuilt check, as for the base
REVB_PARASITICS = build/signoff/erodium_bin_revb_parasitics

signoff-revb-views:
	signoff run $(REVB_CONFIG) -j $(JOBS) -D base=$(REVB_BASE) --only parasitics --out $(REVB_PARASITICS)
	$(MAKE) --no-print-directory -j 4 views REVISION=revb VIEWS_SIGNOFF=$(REVB_PARASITICS)

signoff-revb-run:
	signoff run $(REVB_CONFIG) -j $(JOBS) -D base=$(REVB_BASE) --record --out $(REVB_OUT)

signoff-revb-clock:
	$(REVB_MAKE) signoff-clock SIGNOFF_OUT=$(REVB_OUT)

# The same spares as the base's, by group and by cell
signoff-revb-spares:
	$(REVB_MAKE) spare-cover SPARE_COVER_ODB=$(REVB_RESULTS)/6_final.odb \
	  SPARES_REFERENCE_ODB=$(REVB_BASE)/6_final.odb

feed-points-revb:
	$(REVB_MAKE) feed-points

# Picture of the final Rev B GDS (runs/routed_revb.png)
.PHONY: route-image-revb

route-image-revb:
	IMAGE_GDS=$(REVB_RESULTS)/6_final.gds IMAGE_PNG=runs/routed_revb.png klayout -zz -r $(FLOW_DIR)/layout_gds_image.py
	test -s runs/routed_revb.png
