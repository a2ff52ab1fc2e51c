# Timing ECO on the routed level. It reads the route's 6_final results in RESULTS_DIR and writes its
# own into TIMING_ECO_WORK/results as 7_timing_eco.*, which every later step reads (LAYOUT).
TIMING_ECO_WORK ?= $(WORK_HOME)/eco
TIMING_ECO_RESULTS = $(TIMING_ECO_WORK)/results
TIMING_ECO_LAYOUT = $(TIMING_ECO_RESULTS)/7_timing_eco
LAYOUT ?= $(TIMING_ECO_LAYOUT)
TIMING_ECO_REPORTS = $(TIMING_ECO_WORK)/reports
export LAYOUT

# The ECO is redone only when the content of what it reads changes: the route's results, the
# scripts of the ECO and of the final report, and the level's settings.
ECO_ROUTE = $(addprefix $(RESULTS_DIR)/,6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.def 6_final.gds \
  1_2_yosys.v)
ECO_SCRIPTS = $(COMMON_FLOW)/eco.tcl $(COMMON_FLOW)/eco.mk $(COMMON_FLOW)/drc_markers.tcl $(COMMON_FLOW)/eco_route.tcl \
  $(DESIGN_CONFIG) \
  $(ECO_SDC) $(ECO_CLOCK_TCL) $(ECO_HOLD_TCL) $(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL) $(ECO_INPUTS)
ECO_NAMES = odb sdc spef v def gds

.PHONY: do-timing-eco do-timing-eco-stamp
do-timing-eco: do-timing-eco-stamp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TIMING_ECO_LAYOUT).odb

do-timing-eco-stamp:
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $(TIMING_ECO_WORK)/stamp --file $(ECO_ROUTE) $(ECO_SCRIPTS) \
	  --setting 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)' 'ECO_MODE=$(ECO_MODE)' 'CORNERS=$(CORNERS)'

# An attempt whose detailed route stops on a pin without access point (DRT-1231) is followed by
# another in a new session, which routes that pin's net again too; the pins are kept in
# TIMING_ECO_ACCESS, which the rule's first step clears with the rest of the ECO's folders.
TIMING_ECO_ACCESS = $(TIMING_ECO_REPORTS)/6_eco_access.txt

# A level that needs no repair gets the route's results under the ECO's names. A repaired one gets
# the stock final report and GDS in the ECO's folders first. The database is written last, so that
# a stopped run leaves no complete-looking result.
$(TIMING_ECO_LAYOUT).odb: $(TIMING_ECO_WORK)/stamp
	rm -rf $(TIMING_ECO_RESULTS) $(TIMING_ECO_WORK)/logs $(TIMING_ECO_REPORTS) $(TIMING_ECO_WORK)/objects
	mkdir -p $(TIMING_ECO_RESULTS) $(TIMING_ECO_WORK)/logs $(TIMING_ECO_REPORTS) $(TIMING_ECO_WORK)/objects
	set -o pipefail; for attempt in 1 2 3; do \
	  ECO_RESULTS=$(TIMING_ECO_RESULTS) ECO_ACCESS=$(TIMING_ECO_ACCESS) $(OPENROAD_CMD) $(COMMON_FLOW)/eco.tcl 2>&1 \
	    | tee $(TIMING_ECO_WORK)/logs/6_eco.log && break; \
	  grep -q "DRT-1231" $(TIMING_ECO_WORK)/logs/6_eco.log && [ $$attempt -lt 3 ] || exit 1; \
	  cp $(TIMING_ECO_WORK)/logs/6_eco.log $(TIMING_ECO_WORK)/logs/6_eco_attempt$$attempt.log; \
	done
	if [ -f $(TIMING_ECO_RESULTS)/unchanged ]; then \
	  for name in $(ECO_NAMES); do cp $(RESULTS_DIR)/6_final.$$name $(TIMING_ECO_RESULTS)/6_final.$$name || exit 1; done; \
	  cp $(REPORTS_DIR)/6_* $(TIMING_ECO_REPORTS)/ || exit 1; \
	else \
	  cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/6_final.sdc $(TIMING_ECO_RESULTS)/ && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RESULTS_DIR=$(TIMING_ECO_RESULTS) \
	    LOG_DIR=$(TIMING_ECO_WORK)/logs REPORTS_DIR=$(TIMING_ECO_REPORTS) OBJECTS_DIR=$(TIMING_ECO_WORK)/objects do-6_report do-gds \
	    || exit 1; \
	fi
	for name in $(filter-out odb,$(ECO_NAMES)) odb; do \
	  mv $(TIMING_ECO_RESULTS)/6_final.$$name $(TIMING_ECO_LAYOUT).$$name || exit 1; \
	done

# The stock rule merges the GDS again on every call, because it depends on a phony target, and the
# merged file carries the time of writing, so every later stage would look changed. The final GDS
# is merged here only when the DEF changes (a level adds its other GDS inputs to this rule).
$(OBJECTS_DIR)/6_final_gds.done: $(RESULTS_DIR)/6_final.def
	$(UNSET_AND_MAKE) do-gds
	touch $@

.PHONY: do-final-results
do-final-results: $(LOG_DIR)/6_report.log $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.sdc \
  $(OBJECTS_DIR)/6_final_gds.done
