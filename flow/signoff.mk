# ============================================================================
# signoff.mk : clean build to GDS and every sign-off check
# ============================================================================

SIGNOFF_OUT   = build/signoff/erodium_bin
SIGNOFF_SPEF  = $(SIGNOFF_OUT)/parasitics
FINAL_ODB     = $(FLOW_RESULTS)/6_final.odb
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/erodium_bin/base
FLOW_OBJECTS  = $(FLOW_WORK)/objects/ihp-sg13g2/erodium_bin/base

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# As for the earlier stages, a changed routing hook removes the routed and
# finished databases.
CTS_SCRIPTS   = $(addprefix $(FLOW_DIR)/,cts.tcl post_cts.tcl)
ROUTE_SCRIPTS = $(addprefix $(FLOW_DIR)/,pre_route.tcl route.tcl route_eco.tcl route_eco_stage.tcl \
                  clock_route.tcl extract.tcl rc_opens.py)

$(FLOW_RESULTS)/cts.scripts: $(CTS_SCRIPTS) $(FLOW_RESULTS)/place.scripts
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

$(FLOW_RESULTS)/route.scripts: $(ROUTE_SCRIPTS) $(FLOW_RESULTS)/cts.scripts
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/route_eco.done
	touch $@

# Detailed routing, then the post-route repair as a stage of its own on the
# routed database (eight threads, as the route stage), which writes
# 5_2_route.odb again and keeps the router's result as
# 5_2_route_unrepaired.odb. The stamp keeps it from running twice.
$(FLOW_RESULTS)/route_eco.done: $(FLOW_RESULTS)/route.scripts
	$(ORFS) 5_2_route
	rm -f $(FLOW_LOGS)/5_2_route_eco.log
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/route_eco_stage.tcl) \
	  RUN_LOG_NAME_STEM=5_2_route_eco NUM_CORES=8
	tail -n 1 $(FLOW_LOGS)/5_2_route_eco.log | grep -qx 'ECO STAGE DONE'
	rm -f $(FLOW_RESULTS)/5_2_route_repaired.odb $(FLOW_RESULTS)/route_fix.done
	touch $@

# The last setup, slew and capacitance misses, repaired on the extraction of
# the post-route repair's result (route_fix.tcl). That result is kept as
# 5_2_route_repaired.odb and is the stage's start each time, so a changed
# route_fix.tcl runs the stage again from the same database and leaves the
# earlier stages alone. The stage writes 5_2_route.odb again only if it
# changes something.
$(FLOW_RESULTS)/route_fix.done: $(FLOW_RESULTS)/route_eco.done $(FLOW_DIR)/route_fix.tcl
	test -e $(FLOW_RESULTS)/5_2_route_repaired.odb || \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_repaired.odb
	cp $(FLOW_RESULTS)/5_2_route_repaired.odb $(FLOW_RESULTS)/5_2_route.odb
	rm -f $(FLOW_LOGS)/5_2_route_fix.log
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/route_fix.tcl) \
	  RUN_LOG_NAME_STEM=5_2_route_fix NUM_CORES=8
	tail -n 1 $(FLOW_LOGS)/5_2_route_fix.log | grep -qx 'FIX STAGE DONE'
	touch $@

# The stage must fail, and write no database, on a start whose misses it may
# not mend: a post-route repair's result that has misses, with every instance
# set dont_touch (flow/route_fix_fault.tcl). ROUTE_FIX_FAULT_START names that
# result; the Rev B start of the layout build of commit a26b530 had misses.
ROUTE_FIX_FAULT_START  ?= $(abspath build/flow_revb)/results/ihp-sg13g2/erodium_bin/base/5_2_route_repaired.odb
ROUTE_FIX_FAULT_WORK    = $(abspath build/route_fix_fault)
ROUTE_FIX_FAULT_RESULTS = $(ROUTE_FIX_FAULT_WORK)/results/ihp-sg13g2/erodium_bin/base
ROUTE_FIX_FAULT_LOG     = $(ROUTE_FIX_FAULT_WORK)/logs/ihp-sg13g2/erodium_bin/base/5_2_route_fix.log

.PHONY: route-fix-fault

route-fix-fault:
	rm -rf $(ROUTE_FIX_FAULT_WORK)
	mkdir -p $(ROUTE_FIX_FAULT_RESULTS)
	FIX_FAULT_INPUT=$(ROUTE_FIX_FAULT_START) \
	  FIX_FAULT_ODB=$(ROUTE_FIX_FAULT_RESULTS)/5_2_route_repaired.odb \
	  openroad -no_init -exit -threads 1 $(FLOW_DIR)/route_fix_fault.tcl
	cp $(dir $(ROUTE_FIX_FAULT_START))5_1_grt.sdc $(ROUTE_FIX_FAULT_RESULTS)/
	if timeout 3600 $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	     WORK_HOME=$(ROUTE_FIX_FAULT_WORK) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/route_fix.tcl) \
	     RUN_LOG_NAME_STEM=5_2_route_fix NUM_CORES=4 >/dev/null 2>&1; then \
	  echo "FAULT missed: the stage passed"; exit 1; fi
	grep '^FIX' $(ROUTE_FIX_FAULT_LOG)
	grep -q 'route_fix: misses remain' $(ROUTE_FIX_FAULT_LOG) || { echo "FAULT missed: no finding"; exit 1; }
	test ! -e $(ROUTE_FIX_FAULT_RESULTS)/5_2_route.odb || { echo "FAULT missed: a database was written"; exit 1; }
	echo "FAULT caught"

.PHONY: cts route finish

cts: $(FLOW_RESULTS)/cts.scripts
	$(ORFS) cts

route: $(FLOW_RESULTS)/route_fix.done
	$(ORFS) route

finish: route
	$(ORFS) finish
	test -s $(FLOW_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The base variant's work folder is emptied first, so that no database of an
# earlier run is judged. The steps then run in order with -k, so that one
# failure stops none of the others and the target fails at the end.
SIGNOFF_STEPS = signoff-build signoff-views signoff-run signoff-scan signoff-xcheck \
                signoff-clock signoff-floorplan signoff-spares

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

signoff-build:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory finish

# The hand-off views need sign-off's parasitics of the final layout, and
# sign-off's rebuilt check compares the committed LEF and Liberty with them, so
# they are built before the sign-off run, from a run of its extraction alone.
VIEWS_PARASITICS = build/signoff/erodium_bin_parasitics

signoff-views:
	signoff run $(CONFIG) -j $(JOBS) --only parasitics --out $(VIEWS_PARASITICS)
	$(MAKE) --no-print-directory -j 4 views VIEWS_SIGNOFF=$(VIEWS_PARASITICS)

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) --record --out $(SIGNOFF_OUT)

signoff-scan:
	$(MAKE) --no-print-directory scan-sim SCAN_INPUT=$(FINAL_ODB)

signoff-xcheck:
	$(MAKE) --no-print-directory xcheck

# Clock report on the final layout with the parasitics that sign-off extracted
CLOCK_REPORT_LOG = $(FLOW_LOGS)/clock_report_final.log

signoff-clock:
	rm -f $(CLOCK_REPORT_LOG)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report_final \
	  CLOCK_REPORT_ODB=$(FINAL_ODB) \
	  CLOCK_REPORT_SPEF_SLOW=$(abspath $(SIGNOFF_SPEF))/slow_1p08V_125C.spef \
	  CLOCK_REPORT_SPEF_TYP=$(abspath $(SIGNOFF_SPEF))/typ_1p20V_25C.spef \
	  CLOCK_REPORT_SPEF_FAST=$(abspath $(SIGNOFF_SPEF))/fast_1p32V_m40C.spef
	tail -n 1 $(CLOCK_REPORT_LOG) | grep -qx 'CLOCK PASS'

signoff-floorplan:
	$(call flow_check,check_floorplan.tcl,check_floorplan_final,6_final.odb,CHECK_LEGAL=1)

signoff-spares:
	$(MAKE) --no-print-directory spare-cover SPARE_COVER_ODB=$(FINAL_ODB)

# Feed-point table for the [power] section of the sign-off configuration
.PHONY: feed-points

feed-points:
	FEED_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -exit $(FLOW_DIR)/feed_points.tcl

# Picture of the final GDS (runs/routed_base.png)
.PHONY: route-image

route-image:
	IMAGE_GDS=$(FLOW_RESULTS)/6_final.gds IMAGE_PNG=runs/routed_base.png klayout -zz -r $(FLOW_DIR)/layout_gds_image.py
	test -s runs/routed_base.png
