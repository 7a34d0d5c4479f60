# ============================================================================
# paths.mk : worst paths and hold cells of a finished revision
# ============================================================================

# The revision, its database and its sign-off run follow views.mk, and each
# can be given on the command line, e.g. make worst-paths REVISION=revb or
# PATHS_PARASITICS=build/signoff/erodium_bin_parasitics/parasitics.
PATHS_ODB         ?= $(VIEWS_ODB)
PATHS_PARASITICS  ?= $(VIEWS_SIGNOFF)/parasitics
PATHS_OUT         ?= build/paths/$(REVISION)
PATHS_SESSIONS     = $(PATHS_OUT)/sessions
PATHS_POOL        ?= 1000
PATHS_COMMAND      = make worst-paths $(strip REVISION=$(REVISION) $(filter-out REVISION=%,$(MAKEOVERRIDES)))

PATHS_SPEF_slow    = $(PATHS_PARASITICS)/slow_1p08V_125C.spef
PATHS_SPEF_fast    = $(PATHS_PARASITICS)/fast_1p32V_m40C.spef
PATHS_LIBS_slow    = $(VIEWS_SLOW_LIBS)
PATHS_LIBS_fast    = $(VIEWS_FAST_LIBS)
PATHS_SDC_func     = constraints/func.sdc
PATHS_SDC_shift    = constraints/shift.sdc
PATHS_SDC_repair   = constraints/func.sdc

PATHS_RUNS = func_slow func_fast shift_slow shift_fast repair_slow repair_fast

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session for each mode and corner, so that only one corner is loaded at a
# time. A session passes only on its last line.
define paths_session
$(PATHS_SESSIONS)/$(1)_$(2)/pass:
	mkdir -p $$(@D)
	PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_POOL=$(PATHS_POOL) PATHS_OUT=$$(abspath $$(@D)) \
	  PATHS_ODB=$(abspath $(PATHS_ODB)) PATHS_SPEF=$(abspath $(PATHS_SPEF_$(2))) \
	  PATHS_SDC=$(abspath $(PATHS_SDC_$(1))) PATHS_LIBS="$$(PATHS_LIBS_$(2))" \
	  timeout 3600 openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/worst_paths.tcl \
	  > $$(@D)/session.log 2>&1 || true
	tail -n 1 $$(@D)/session.log | grep -qx 'SESSION $(1) $(2) PASS'
	touch $$@
endef

$(foreach run,$(PATHS_RUNS),$(eval $(call paths_session,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
.PHONY: worst-paths worst-paths-fault

worst-paths:
	rm -rf $(PATHS_SESSIONS) $(PATHS_OUT)/worst_paths.rst $(PATHS_OUT)/worst_paths.log
	mkdir -p $(PATHS_SESSIONS)
	$(MAKE) --no-print-directory $(foreach run,$(PATHS_RUNS),$(PATHS_SESSIONS)/$(run)/pass)
	python3 $(FLOW_DIR)/worst_paths.py --sessions $(PATHS_SESSIONS) --revision $(REVISION) \
	  --odb $(abspath $(PATHS_ODB)) --spef-slow $(abspath $(PATHS_SPEF_slow)) \
	  --spef-fast $(abspath $(PATHS_SPEF_fast)) --command "$(PATHS_COMMAND)" \
	  --out $(PATHS_OUT)/worst_paths.rst 2>&1 | tee $(PATHS_OUT)/worst_paths.log
	tail -n 1 $(PATHS_OUT)/worst_paths.log | grep -qx 'PATHS PASS'

# The report must fail when the sign-off parasitics are missing
worst-paths-fault:
	rm -rf $(PATHS_OUT)/fault
	! $(MAKE) --no-print-directory worst-paths PATHS_OUT=$(PATHS_OUT)/fault \
	  PATHS_PARASITICS=$(abspath $(PATHS_OUT))/fault/no_parasitics
	grep -q '^FAIL: PATHS_SPEF names no readable file' $(PATHS_OUT)/fault/sessions/func_slow/session.log
	tail -n 1 $(PATHS_OUT)/fault/sessions/func_slow/session.log | grep -qx 'SESSION func slow FAIL'
	test ! -e $(PATHS_OUT)/fault/worst_paths.rst
	@echo "FAULT PASS"
