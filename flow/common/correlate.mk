# Estimated against extracted wire capacitance by main layer, and each stage's setup slack against
# sign-off's, into REPORTS_DIR; fails on a miss of either
CORRELATE_DB ?= $(LAYOUT).odb
CORRELATE_SDC ?= $(LAYOUT).sdc
CORRELATE_NETS ?= $(REPORTS_DIR)/correlate_nets.tsv
export CORRELATE_DB CORRELATE_SDC CORRELATE_SPEF CORRELATE_NETS

.PHONY: do-correlate-nets do-correlate
do-correlate-nets:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(OPENROAD_CMD) $(COMMON_FLOW)/correlate_parasitics.tcl 2>&1 | tee $(LOG_DIR)/correlate_nets.log

# Both checks always run, so that one report shows every miss.
do-correlate: do-correlate-nets
	status=0; \
	python3 $(COMMON_FLOW)/correlate_caps.py $(CORRELATE_NETS) --name "$(DESIGN_NAME)" \
	  > $(REPORTS_DIR)/correlate_caps.txt || status=1; \
	python3 $(COMMON_FLOW)/slack_table.py $(REPORTS_DIR) --signoff $(SIGNOFF_REPORT) --tech $(TECH_DIR)/tech.mk \
	  > $(REPORTS_DIR)/slack_table.txt || status=1; \
	cat $(REPORTS_DIR)/correlate_caps.txt $(REPORTS_DIR)/slack_table.txt; \
	exit $$status

# A stage's worst setup slack again, under the platform's and the set-up's layer RC
CORRELATE_STAGE ?= 5_1_grt
CORRELATE_STAGE_DB ?= $(RESULTS_DIR)/$(CORRELATE_STAGE).odb
.PHONY: do-correlate-stage
do-correlate-stage:
	STAGE_SLACK_DB=$(CORRELATE_STAGE_DB) STAGE_SLACK_SDC=$(SDC_FILE) \
	  STAGE_SLACK_OUT=$(REPORTS_DIR)/correlate_$(CORRELATE_STAGE)_slack.txt \
	  STAGE_SLACK_RC="platform $(PLATFORM_DIR)/setRC.tcl fitted $(LAYER_PARASITICS_FILE)" \
	  $(OPENROAD_CMD) $(COMMON_FLOW)/stage_slack.tcl 2>&1 | tee $(LOG_DIR)/correlate_$(CORRELATE_STAGE)_slack.log
