# Scan enable tree of a routed level: its layout at SS and FF, in shift mode
SCAN_ENABLE_ODB ?= $(LAYOUT).odb
SCAN_ENABLE_SPEF ?= $(LAYOUT).spef
SCAN_ENABLE_REPORT ?= $(REPORTS_DIR)/scan_enable_tree.rpt
.PHONY: do-scan-enable-report
do-scan-enable-report:
	@mkdir -p $(LOG_DIR) $(dir $(SCAN_ENABLE_REPORT))
	@rm -f $(SCAN_ENABLE_REPORT)
	@status=0; for corner in ss ff; do \
	  log=$(LOG_DIR)/scan_enable_$$corner.log; \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	    SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_REPORT=$(SCAN_ENABLE_REPORT) \
	    $(OPENROAD_CMD) -no_splash $(COMMON_FLOW)/scan_enable_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log || echo "FAIL  $$corner: no verdict in $$log"; \
	  grep -q '^PASS' $$log || status=1; \
	done; exit $$status
