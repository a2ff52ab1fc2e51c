# Clock slew of a routed level: its layout at SS and FF, in func and shift
CLOCK_SLEW_LAYOUT ?= $(LAYOUT)
CLOCK_SLEW_SCALE ?= 1.0
.PHONY: do-clock-slew
do-clock-slew:
	@mkdir -p $(LOG_DIR)
	status=0; for corner in ss ff; do for mode in func shift; do \
	  log=$(LOG_DIR)/clock_slew_$${corner}_$$mode.log; \
	  CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SCALE=$(CLOCK_SLEW_SCALE) \
	    CLOCK_SLEW_ODB=$(CLOCK_SLEW_LAYOUT).odb CLOCK_SLEW_SPEF=$(CLOCK_SLEW_LAYOUT).spef \
	    CLOCK_SLEW_SDC=$(CLOCK_SLEW_SDC) CLOCK_SLEW_TILE_SDC=$(CLOCK_SLEW_TILE_SDC) \
	    $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/tests/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|over)' $$log | head -20; \
	  grep -q '^PASS' $$log || status=1; \
	done; done; exit $$status
