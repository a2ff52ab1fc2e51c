# Views of a level for the level above: LEF, and Liberty at ss, ff and tt, each corner in an
# OpenROAD session of its own, from ABSTRACT_SOURCE in RESULTS_DIR into ABSTRACT_DIR
.PHONY: do-views
# The views are written aside and replace the old ones only where their content changed, because
# the level above follows the stock flow's date rules and would otherwise be rebuilt from synthesis.
do-views:
	rm -rf $(ABSTRACT_DIR)/new
	set -o pipefail; for corner in ss ff tt; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR)/new $(OPENROAD_CMD) $(COMMON_FLOW)/abstract.tcl 2>&1 \
	    | tee $(LOG_DIR)/views_$$corner.log || exit 1; \
	done
	for file in $(ABSTRACT_DIR)/new/*; do \
	  cmp -s $$file $(ABSTRACT_DIR)/$$(basename $$file) || cp $$file $(ABSTRACT_DIR)/ || exit 1; \
	done
	rm -rf $(ABSTRACT_DIR)/new

# Hand-off set of the level's layout (LAYOUT) into HANDOFF_DIR: Liberty at each corner and the LEF
# from abstract.tcl, then the netlists and the SDC of each mode, logs into HANDOFF_LOGS
.PHONY: do-handoff
do-handoff:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	set -o pipefail; for corner in ss tt ff; do \
	  ABSTRACT_CORNER=$$corner RESULTS_DIR=$(dir $(LAYOUT)) ABSTRACT_SOURCE=$(notdir $(LAYOUT)) ABSTRACT_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD_CMD) $(COMMON_FLOW)/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(DESIGN_NAME)_liberty_$$corner.log || exit 1; \
	done
	set -o pipefail; for mode in func shift; do \
	  HANDOFF_MODE=$$mode $(OPENROAD_CMD) $(COMMON_FLOW)/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(DESIGN_NAME)_$$mode.log || exit 1; \
	done

# Port timing of the level's layout at each corner, for the hand-off check
.PHONY: do-port-timing
do-port-timing:
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; for corner in ss tt ff; do \
	  PORT_TIMING_CORNER=$$corner $(OPENROAD_CMD) $(COMMON_FLOW)/port_timing.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/$(DESIGN_NAME)_port_timing_$$corner.log || exit 1; \
	done
