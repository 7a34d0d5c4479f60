# ============================================================================
# flow.mk : ORFS stages and placement checks for erodium_bin
# ============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_CONFIG  := $(abspath $(FLOW_DIR)/config.mk)
FLOW_WORK    ?= $(abspath build/flow)
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/erodium_bin/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/erodium_bin/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

# A check passes only on its last line, so a crash, a missing file or a
# time-out fails like a finding. Arguments: script, log name, database, and
# further variables for the script.
define flow_check
	rm -f $(FLOW_LOGS)/$(2).log
	timeout 1800 $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/$(1)) \
	  RUN_LOG_NAME_STEM=$(2) CHECK_ODB=$(3) $(4)
	tail -n 1 $(FLOW_LOGS)/$(2).log | grep -qx 'CHECK PASS'
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# ORFS does not track its hook scripts, so a changed script or constraint
# removes the databases of its stage and every later one.
SYNTH_SCRIPTS     = $(FLOW_DIR)/synth_registers.tcl
FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_DIR)/,floorplan.tcl pins.tcl macros.tcl \
                    rows.tcl pdn.tcl tracks.tcl fastroute.tcl)
PLACE_SCRIPTS     = $(addprefix $(FLOW_DIR)/,scan_stitch.tcl spares.tcl spare_mix.tcl place_repair.tcl \
                    sram_pins.tcl)

$(FLOW_RESULTS)/synth.scripts: $(FLOW_CONFIG) $(SYNTH_SCRIPTS) constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	touch $@

$(FLOW_RESULTS)/floorplan.scripts: $(FLOORPLAN_SCRIPTS) $(FLOW_RESULTS)/synth.scripts
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	touch $@

$(FLOW_RESULTS)/place.scripts: $(PLACE_SCRIPTS) $(FLOW_RESULTS)/floorplan.scripts
	rm -f $(FLOW_RESULTS)/3_*
	touch $@

.PHONY: synth floorplan place place-report

synth: $(FLOW_RESULTS)/synth.scripts
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/floorplan.scripts
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/place.scripts
	$(ORFS) place
	$(call flow_check,check_placement.tcl,check_placement,3_place.odb,CHECK_MODE=func CHECK_LEGAL=1)
	$(call flow_check,check_floorplan.tcl,check_floorplan,3_place.odb,CHECK_LEGAL=1)

# Paths, congestion and a picture of the placed layout
place-report:
	$(call flow_check,place_report.tcl,place_report,3_place.odb)
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_BOXES=$(FLOW_WORK)/placed.boxes \
	  openroad -no_init -exit $(FLOW_DIR)/layout_boxes.tcl
	IMAGE_BOXES=$(FLOW_WORK)/placed.boxes IMAGE_PNG=$(FLOW_WORK)/placed.png \
	  klayout -zz -r $(FLOW_DIR)/layout_image.py
	test -s $(FLOW_WORK)/placed.png

# ----------------------------------------------------------------------------
# CI: through global placement
# ----------------------------------------------------------------------------
.PHONY: place-check

place-check: $(FLOW_RESULTS)/place.scripts
	$(ORFS) 3_3_place_gp
	$(call flow_check,check_placement.tcl,check_placement_func,3_3_place_gp.odb,CHECK_MODE=func CHECK_LEGAL=0)
	$(call flow_check,check_placement.tcl,check_placement_shift,3_3_place_gp.odb,CHECK_MODE=shift CHECK_LEGAL=0)
	$(call flow_check,check_floorplan.tcl,check_floorplan_gp,3_3_place_gp.odb,CHECK_LEGAL=0)
