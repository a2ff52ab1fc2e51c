# Steps of the functional ECO that run inside the stock flow's Makefile, for its settings and tools

ECO_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# cones into the base database, placement and incremental route
# An attempt that stops on a pin without access point (DRT-1231) is followed by another, which
# routes that pin's net again too (ECO_ACCESS).
.PHONY: do-function-eco
do-function-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; for attempt in 1 2 3; do \
	  ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH) ECO_RESULTS=$(RESULTS_DIR) ECO_REPORTS=$(REPORTS_DIR) \
	    ECO_ACCESS=$(ECO_ACCESS) ECO_SCRIPTS=$(ECO_SCRIPTS) \
	    FUNCTION_ECO_SETUP_MARGIN=$(FUNCTION_ECO_SETUP_MARGIN) $(OPENROAD_CMD) $(ECO_SCRIPTS)/function_eco.tcl 2>&1 | tee $(LOG_DIR)/8_function_eco.log \
	    && exit 0; \
	  grep -q "DRT-1231" $(LOG_DIR)/8_function_eco.log || exit 1; \
	  cp $(LOG_DIR)/8_function_eco.log $(LOG_DIR)/8_function_eco_attempt$$attempt.log; \
	done; exit 1

# worst slack and total negative slack of one database in one mode (TIMING_ODB, TIMING_SPEF, TIMING_STAGE)
.PHONY: do-function-eco-timing
do-function-eco-timing:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; TIMING_ODB=$(TIMING_ODB) TIMING_SDC=$(TIMING_SDC) TIMING_SPEF=$(TIMING_SPEF) \
	  TIMING_STAGE=$(TIMING_STAGE) TIMING_FLOPS=$(TIMING_FLOPS) MODE=$(MODE) $(OPENROAD_CMD) $(ECO_SCRIPTS)/timing.tcl 2>&1 | tee $(LOG_DIR)/$(TIMING_STAGE)_$(MODE)_timing.log
