# ============================================================================
# views.mk : hand-off views of a finished revision and their check
# ============================================================================

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------
# The base takes the flow's work folder and the sign-off run of make signoff.
# Rev B has its own work folder and sign-off run. Every path can be given on
# the command line (make views REVISION=revb VIEWS_WORK=...).
REVISION ?= base

ifeq ($(REVISION),base)
VIEWS_WORK        ?= $(FLOW_WORK)
VIEWS_SIGNOFF     ?= $(SIGNOFF_OUT)
else
VIEWS_WORK        ?= $(abspath build/flow_$(REVISION))
VIEWS_SIGNOFF     ?= build/signoff/erodium_bin_$(REVISION)
endif
VIEWS_VARIANT     ?= base
VIEWS_CONSTRAINTS ?= constraints
VIEWS_OUT         ?= build/views/$(REVISION)
VIEWS_PYTHON      ?= $(or $(PYTHON_EXE),python3)
VIEWS_RESULTS      = $(VIEWS_WORK)/results/ihp-sg13g2/erodium_bin/$(VIEWS_VARIANT)
VIEWS_ODB          = $(VIEWS_RESULTS)/6_final.odb
VIEWS_LOGS         = $(VIEWS_OUT)/logs

# Library lists and platform folder as the flow's configuration sets them,
# asked once a run
VIEWS_QUERY = MAKEFLAGS= MAKELEVEL= make --no-print-directory -s -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(VIEWS_WORK)
views_value = $(shell $(VIEWS_QUERY) print-$(1) | sed 's/^[^:]*: //')

VIEWS_SLOW_LIBS = $(eval VIEWS_SLOW_LIBS := $(call views_value,SLOW_LIB_FILES))$(VIEWS_SLOW_LIBS)
VIEWS_TYP_LIBS  = $(eval VIEWS_TYP_LIBS := $(call views_value,TYP_LIB_FILES))$(VIEWS_TYP_LIBS)
VIEWS_FAST_LIBS = $(eval VIEWS_FAST_LIBS := $(call views_value,FAST_LIB_FILES))$(VIEWS_FAST_LIBS)
VIEWS_PLATFORM  = $(eval VIEWS_PLATFORM := $(call views_value,PLATFORM_DIR))$(VIEWS_PLATFORM)

VIEWS_ENV = SLOW_LIB_FILES="$(VIEWS_SLOW_LIBS)" TYP_LIB_FILES="$(VIEWS_TYP_LIBS)" \
            FAST_LIB_FILES="$(VIEWS_FAST_LIBS)" PLATFORM_DIR="$(VIEWS_PLATFORM)"

OPENROAD_ONE = openroad -no_init -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Layout, abstract and netlist
# ----------------------------------------------------------------------------
$(VIEWS_OUT)/erodium_bin.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/erodium_bin.lef $(VIEWS_OUT)/erodium_bin.v &: $(VIEWS_ODB) $(FLOW_DIR)/views.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(abspath $(VIEWS_OUT))/erodium_bin.lef \
	  VIEWS_NETLIST=$(abspath $(VIEWS_OUT))/erodium_bin.v \
	  $(OPENROAD_ONE) $(FLOW_DIR)/views.tcl > $(VIEWS_LOGS)/views.log 2>&1
	test -s $(VIEWS_OUT)/erodium_bin.lef
	test -s $(VIEWS_OUT)/erodium_bin.v

# ----------------------------------------------------------------------------
# Parasitics and timing models, one corner each
# ----------------------------------------------------------------------------
# The parasitics are sign-off's own, extracted with its via resistances and
# its capacitance scaling (1.12 slow, 0.88 fast), and check_views.py fails
# unless that sign-off run judged this very database.
define views_corner
$(VIEWS_OUT)/erodium_bin_$(1).spef: $(VIEWS_SIGNOFF)/parasitics/$(3).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/erodium_bin_$(1).lib: $(VIEWS_ODB) $(VIEWS_OUT)/erodium_bin_$(1).spef \
                                   $(FLOW_DIR)/timing_model.tcl $(VIEWS_CONSTRAINTS)/func.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$(1) VIEWS_LIBS="$$(VIEWS_$(2)_LIBS)" \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(abspath $(VIEWS_OUT))/erodium_bin_$(1).spef \
	  VIEWS_SDC=$(abspath $(VIEWS_CONSTRAINTS)/func.sdc) VIEWS_LIB=$$(abspath $$@) \
	  $(OPENROAD_ONE) $(FLOW_DIR)/timing_model.tcl > $(VIEWS_LOGS)/liberty_$(1).log 2>&1
	test -s $$@
endef

$(eval $(call views_corner,slow,SLOW,slow_1p08V_125C))
$(eval $(call views_corner,typ,TYP,typ_1p20V_25C))
$(eval $(call views_corner,fast,FAST,fast_1p32V_m40C))

# ----------------------------------------------------------------------------
# Hand-off constraints, one mode and corner each
# ----------------------------------------------------------------------------
# The project's constraints take each port budget from a reference register
# that is chosen anew at every corner, so each corner gets its own file.
define views_sdc
$(VIEWS_OUT)/erodium_bin_$(1)_$(2).sdc: $(VIEWS_ODB) $(VIEWS_OUT)/erodium_bin_$(2).spef \
                                        $(FLOW_DIR)/handoff_sdc.tcl $(VIEWS_CONSTRAINTS)/$(1).sdc
	mkdir -p $(VIEWS_LOGS)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_CORNER_NAME=$(4) VIEWS_REVISION=$(REVISION) \
	  VIEWS_LIBS="$$(VIEWS_$(3)_LIBS)" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(abspath $(VIEWS_OUT))/erodium_bin_$(2).spef \
	  VIEWS_SDC=$(abspath $(VIEWS_CONSTRAINTS)/$(1).sdc) VIEWS_OUT_SDC=$$(abspath $$@) \
	  $(OPENROAD_ONE) $(FLOW_DIR)/handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_$(1)_$(2).log 2>&1
	test -s $$@
endef

VIEWS_MODES = func shift

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode),slow,SLOW,slow_1p08V_125C)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode),typ,TYP,typ_1p20V_25C)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode),fast,FAST,fast_1p32V_m40C)))

# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------
# The project's clock report gives the figures. Its verdict belongs to make
# signoff-clock, so only a missing row fails here.
VIEWS_SPEFS = $(foreach corner,slow typ fast,$(VIEWS_OUT)/erodium_bin_$(corner).spef)

$(VIEWS_OUT)/erodium_bin_clocks.csv: $(VIEWS_ODB) $(VIEWS_SPEFS) $(FLOW_DIR)/clock_report.tcl \
                                     $(FLOW_DIR)/clock_table.py constraints/func.sdc constraints/shift.sdc
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) CLOCK_REPORT_ODB=$(VIEWS_ODB) \
	  CLOCK_REPORT_SPEF_SLOW=$(abspath $(VIEWS_OUT))/erodium_bin_slow.spef \
	  CLOCK_REPORT_SPEF_TYP=$(abspath $(VIEWS_OUT))/erodium_bin_typ.spef \
	  CLOCK_REPORT_SPEF_FAST=$(abspath $(VIEWS_OUT))/erodium_bin_fast.spef \
	  $(OPENROAD_ONE) $(FLOW_DIR)/clock_report.tcl > $(VIEWS_LOGS)/clock_report.log 2>&1 || true
	python3 $(FLOW_DIR)/clock_table.py $(VIEWS_LOGS)/clock_report.log $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
VIEWS_FILES = $(addprefix $(VIEWS_OUT)/erodium_bin,.gds .lef .v _clocks.csv \
                $(foreach corner,slow typ fast,_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow typ fast,_$(mode)_$(corner).sdc)))

.PHONY: views views-check views-check-faults views-install

views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory views-check

views-check:
	rm -f $(VIEWS_LOGS)/check_views.log
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) timeout 3600 $(VIEWS_PYTHON) $(FLOW_DIR)/check_views.py --views $(VIEWS_OUT) \
	  --odb $(VIEWS_ODB) --signoff $(VIEWS_SIGNOFF) --constraints $(VIEWS_CONSTRAINTS) --revision $(REVISION) \
	  --scratch $(VIEWS_OUT)/check \
	  2>&1 | tee $(VIEWS_LOGS)/check_views.log
	tail -n 1 $(VIEWS_LOGS)/check_views.log | grep -qx 'VIEWS PASS'

# The check must fail on each damaged copy of the views
views-check-faults:
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_PYTHON=$(VIEWS_PYTHON) timeout 7200 $(FLOW_DIR)/check_views_faults.sh $(VIEWS_OUT) \
	  --odb $(VIEWS_ODB) --signoff $(VIEWS_SIGNOFF) --constraints $(VIEWS_CONSTRAINTS) --revision $(REVISION) \
	  2>&1 | tee $(VIEWS_LOGS)/check_views_faults.log
	tail -n 1 $(VIEWS_LOGS)/check_views_faults.log | grep -qx 'FAULTS PASS'

# The LEF, Liberty and hand-off SDC to commit under views/, for the top level
# and for the rebuilt check of sign-off
VIEWS_INSTALL = $(VIEWS_OUT)/erodium_bin.lef \
                $(foreach corner,slow typ fast,$(VIEWS_OUT)/erodium_bin_$(corner).lib) \
                $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow typ fast,$(VIEWS_OUT)/erodium_bin_$(mode)_$(corner).sdc))

views-install: views
	mkdir -p views/$(REVISION)
	cp $(VIEWS_INSTALL) views/$(REVISION)/
