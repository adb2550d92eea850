# SIGN-OFF SCRIPTS
# Own checks on the final layout that the sign-off command does not make. Each writes its figures
# to build/reports/NAME.txt and the session log beside it.
REPORT_DIR     ?= $(BUILD)/reports
FINAL_DB       ?= $(FLOW_DIR)/9_final.odb
FINAL_SPEF     ?= $(FLOW_DIR)/9_final.spef
REPORT_TIMEOUT ?= 1800

.PHONY: report-clocks report-domains report-cells report-clock-slew check-spares report-spare-paths spare-trial signoff-scripts report-clocks-trial report-macro-branches macro-branches report-macro-branches-final

# Runs scripts/$(1).tcl once for each corner in $(2), each in a session of its own. A session
# that ends without its verdict line gets a CHECK FAIL line and the end of its log.
define run_report
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/$(1).txt
	@failed=""; \
	for corner in $(2); do \
	  log=$(REPORT_DIR)/$(1)_$$corner.log; lines=0; rc=0; \
	  test -f $(REPORT_DIR)/$(1).txt && lines=$$(wc -l < $(REPORT_DIR)/$(1).txt); \
	  CHECK_CORNER=$$corner CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_REPORT=$(REPORT_DIR)/$(1).txt \
	    timeout $(REPORT_TIMEOUT) $(PNR_CMD) -log $$log scripts/$(1).tcl > /dev/null 2>&1 || rc=$$?; \
	  if [ $$rc -ne 0 ]; then failed="$$failed $$corner"; fi; \
	  if ! tail -n +$$((lines + 1)) $(REPORT_DIR)/$(1).txt 2>/dev/null | grep -q '^CHECK '; then \
	    { echo "CHECK FAIL ($$corner session ended with exit $$rc before its verdict, log $$log)"; \
	      tail -n 5 $$log 2>/dev/null | sed 's/^/    /'; } >> $(REPORT_DIR)/$(1).txt; \
	  fi; \
	done; \
	cat $(REPORT_DIR)/$(1).txt; \
	if [ -n "$$failed" ]; then echo "$@: CHECK FAIL ($${failed# })" | tee -a $(REPORT_DIR)/$(1).txt; exit 1; fi; \
	echo "$@: CHECK PASS" | tee -a $(REPORT_DIR)/$(1).txt
endef

REPORT_CORNERS ?= ss ff

report-clocks:
	$(call run_report,report_clocks,$(REPORT_CORNERS))

report-domains:
	$(call run_report,report_domains,ss ff)

report-cells:
	$(call run_report,report_cells,final)

# Clock-path slew at every pin of the clock network, each corner in each mode
SLEW_CORNERS ?= ss-func ss-shift tt-func tt-shift ff-func ff-shift

report-clock-slew:
	$(call run_report,report_clock_slew,$(SLEW_CORNERS))

check-spares:
	$(call run_report,check_spares,final)

# Setup at SS and hold at FF in both modes through the spares that a metal-only change used
report-spare-paths:
	$(call run_report,report_spare_paths,ss-func ff-func ss-shift ff-shift)

# MACRO CLOCK TRIAL
# The macro clock branches on the placed database with the built tree, before routing: pin slew at
# TT, hold at the macro inputs at FF, insertion and skew with the macro pins at SS, clock-path slew
# at SS in both modes, and the spare cells after the tree and its repairs.
TRIAL_DIR ?= $(BUILD)/reports/trial

.PHONY: macro-clock-trial

macro-clock-trial: $(FLOW_DIR)/5_cts.odb
	@failed=""; \
	$(MAKE) --no-print-directory report-clocks-trial || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory report-macro-branches || failed="$$failed branches"; \
	$(MAKE) --no-print-directory report-clock-slew REPORT_DIR=$(TRIAL_DIR) FINAL_DB=$(FLOW_DIR)/5_cts.odb \
	  FINAL_SPEF=placement SLEW_CORNERS="ss-func ss-shift" || failed="$$failed slew"; \
	$(MAKE) --no-print-directory check-spares REPORT_DIR=$(TRIAL_DIR) FINAL_DB=$(FLOW_DIR)/5_cts.odb || failed="$$failed spares"; \
	if [ -n "$$failed" ]; then echo "macro-clock-trial: CHECK FAIL ($${failed# })"; exit 1; fi; \
	echo "macro-clock-trial: CHECK PASS"

report-clocks-trial:
	$(MAKE) --no-print-directory report-clocks REPORT_DIR=$(TRIAL_DIR) FINAL_DB=$(FLOW_DIR)/5_cts.odb FINAL_SPEF=placement \
	  REPORT_CORNERS=ss

report-macro-branches:
	$(MAKE) --no-print-directory REPORT_DIR=$(TRIAL_DIR) FINAL_DB=$(FLOW_DIR)/5_cts.odb FINAL_SPEF=placement \
	  macro-branches

macro-branches:
	$(call run_report,macro_clock_trial,tt ff)

# The same measures on the routed layout and its extraction
report-macro-branches-final:
	$(MAKE) --no-print-directory macro-branches

# The floorplan check is run here without its make target, whose prerequisite would rebuild the
# placed stage whenever a flow input has changed.
signoff-scripts:
	@failed=""; \
	for target in report-clocks report-domains report-cells report-clock-slew check-spares; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	mkdir -p $(REPORT_DIR); \
	CHECK_DB=$(FINAL_DB) timeout $(REPORT_TIMEOUT) $(PNR_CMD) -log $(REPORT_DIR)/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1 || failed="$$failed check-floorplan"; \
	cat $(REPORT_DIR)/check_floorplan.log 2>/dev/null || true; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: CHECK FAIL ($${failed# })"; exit 1; fi; \
	echo "signoff-scripts: CHECK PASS"

# SPARE TRIAL
# The sign-off command's logic checks on the placed netlist, which already holds the spare cells
# and the chains, so that a spare that a check cannot accept is found before routing.
SPARE_TRIAL_CHECKS ?= equiv,rtl,structure,constrained,crossings

spare-trial: $(FLOW_DIR)/4_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --only $(SPARE_TRIAL_CHECKS) -D layout=$(FLOW_DIR)/4_place \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/spare-trial
