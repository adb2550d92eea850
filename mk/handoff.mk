# HAND-OFF VIEWS
# The views that chip integration receives, all built from the final layout in build/flow, and a
# check of each. The views are rebuilt whenever the layout is newer, and every check runs on each
# call. Each check writes its verdict to $(HANDOFF_DIR)/reports/NAME.txt.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_TIMEOUT ?= 1800

# The final files are named by their absolute path, which no rule of the flow makes, so that the
# hand-off takes the layout as it stands and never reruns a stage of the flow.
HANDOFF_FLOW    := $(abspath $(FLOW_DIR))
HANDOFF_DB      ?= $(HANDOFF_FLOW)/9_final.odb
HANDOFF_DEF     := $(HANDOFF_FLOW)/9_final.def
HANDOFF_FINAL_V := $(HANDOFF_FLOW)/9_final.v
HANDOFF_FINAL_GDS := $(HANDOFF_FLOW)/9_final.gds
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
export TYPICAL_LIBS

HANDOFF_GDS      := $(HANDOFF_DIR)/gds/$(TOP).gds
HANDOFF_NETLIST  := $(HANDOFF_DIR)/netlist/$(TOP).v
HANDOFF_PHYSICAL := $(HANDOFF_DIR)/netlist/$(TOP)_physical.v
HANDOFF_MASTERS  := $(HANDOFF_DIR)/netlist/physical_masters.txt
HANDOFF_RAW_LEF  := $(HANDOFF_DIR)/lef/$(TOP)_occupied.lef
HANDOFF_LEF      := $(HANDOFF_DIR)/lef/$(TOP).lef
HANDOFF_SPEFS    := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/$(TOP)_%.spef)
HANDOFF_NODRIVE  := $(HANDOFF_DIR)/liberty/func_without_drivers.sdc
HANDOFF_LIBS     := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/liberty/$(TOP)_%.lib)
HANDOFF_SDCS     := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc)
HANDOFF_REPORTS  := $(HANDOFF_DIR)/reports
HANDOFF_SPEF_PATTERN := $(HANDOFF_DIR)/spef/$(TOP)_%s.spef

HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) $(HANDOFF_LEF) $(HANDOFF_SPEFS) \
                 $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_CHECKS := handoff-check-gds handoff-check-netlist handoff-check-equivalence handoff-check-lef handoff-check-pins \
                  handoff-check-liberty handoff-check-spef handoff-check-sdc

.PHONY: handoff handoff-views $(HANDOFF_CHECKS)

# Every check runs even when an earlier one fails, and the target fails if any did.
handoff: handoff-views
	@failed=""; \
	for target in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: CHECK FAIL ($${failed# })"; exit 1; fi; \
	echo "handoff: CHECK PASS (views in $(HANDOFF_DIR))"

handoff-views: $(HANDOFF_VIEWS)

# Runs one session of the place-and-route tool with its log in $(1); the rest of the line sets
# its environment.
handoff_session = timeout $(HANDOFF_TIMEOUT) $(PNR_CMD) -log $(1)

# GDS
# The merged and filled stream that sign-off judges, unchanged.
$(HANDOFF_GDS): $(HANDOFF_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS, ABSTRACT AND PARASITICS
# One session on the final database writes both netlists, the tool's abstract and the extraction.
$(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) $(HANDOFF_MASTERS) $(HANDOFF_RAW_LEF) $(HANDOFF_SPEFS) &: \
    $(HANDOFF_DB) scripts/handoff/write_views.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) \
	  $(call handoff_session,$(HANDOFF_DIR)/write_views.log) scripts/handoff/write_views.tcl

# The keep-out's routing blockages are cut out of the abstract's obstructions on their layers.
$(HANDOFF_LEF): $(HANDOFF_RAW_LEF) $(HANDOFF_DEF) scripts/handoff/abstract_lef.py
	python3 scripts/handoff/abstract_lef.py $(HANDOFF_RAW_LEF) $(HANDOFF_DEF) $@

# TIMING MODELS
$(HANDOFF_NODRIVE): $(SDC_FUNC) scripts/handoff/strip_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff/strip_sdc.py $(SDC_FUNC) $@

# One corner a session: with several corners loaded, a view takes the slow corner's latencies.
$(HANDOFF_DIR)/liberty/$(TOP)_%.lib: $(HANDOFF_DIR)/spef/$(TOP)_%.spef $(HANDOFF_NODRIVE) $(HANDOFF_DB) \
    scripts/handoff/write_model.tcl scripts/handoff/corners.tcl
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_NODRIVE) HANDOFF_MODEL=$@ \
	  $(call handoff_session,$(HANDOFF_DIR)/liberty/write_$*.log) scripts/handoff/write_model.tcl

# CONSTRAINTS
$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(HANDOFF_SPEFS) $(HANDOFF_DB) scripts/handoff/write_sdc.tcl \
    scripts/handoff/corners.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF_PATTERN=$(HANDOFF_SPEF_PATTERN) \
	  HANDOFF_MODE_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) HANDOFF_OUT_SDC=$@ \
	  $(call handoff_session,$(HANDOFF_DIR)/sdc/write_$*.log) scripts/handoff/write_sdc.tcl

# CHECKS
# Each check takes its inputs from variables, so that it can be pointed at a damaged copy.
CHECK_HANDOFF_GDS     ?= $(HANDOFF_GDS)
CHECK_HANDOFF_LEF     ?= $(HANDOFF_LEF)
CHECK_HANDOFF_NETLIST ?= $(HANDOFF_NETLIST)
CHECK_HANDOFF_LIBS    ?= $(HANDOFF_LIBS)
CHECK_HANDOFF_SDCS    ?= $(HANDOFF_SDCS)
CHECK_HANDOFF_SPEFS   ?= $(HANDOFF_SPEFS)
HANDOFF_CHECK_DIR     := $(HANDOFF_DIR)/checks

# Runs a check and keeps its output in $(HANDOFF_REPORTS)/$(1).txt.
handoff_report = mkdir -p $(HANDOFF_REPORTS) && { $(2); } 2>&1 | tee $(HANDOFF_REPORTS)/$(1).txt

handoff-check-gds: $(HANDOFF_GDS)
	@$(call handoff_report,gds,python3 scripts/handoff/check_gds.py $(CHECK_HANDOFF_GDS) $(HANDOFF_FINAL_GDS) $(HANDOFF_DEF))

handoff-check-netlist: $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL)
	@$(call handoff_report,netlist,python3 scripts/handoff/check_netlist.py $(HANDOFF_PHYSICAL) $(CHECK_HANDOFF_NETLIST) \
	  $(HANDOFF_FINAL_V) $(HANDOFF_MASTERS))

# The netlist without physical cells against the RTL, by the project's equivalence job. Its scan
# outputs are stitched, so they come off the reference as for the flow's netlists.
# A metal-only change keeps its spare flops' names: HANDOFF_REGISTER_MAP="MAPPING SYNTHESIZED" then
# proves a copy in which each carries the name of its RTL register.
HANDOFF_REGISTER_MAP ?=
HANDOFF_EQ_NETLIST = $(if $(HANDOFF_REGISTER_MAP),$(HANDOFF_CHECK_DIR)/netlist_renamed.v,$(CHECK_HANDOFF_NETLIST))

handoff-check-equivalence: $(HANDOFF_NETLIST)
	@$(call handoff_report,equivalence,$(if $(HANDOFF_REGISTER_MAP),mkdir -p $(HANDOFF_CHECK_DIR) && \
	  python3 scripts/rename_registers.py $(CHECK_HANDOFF_NETLIST) $(HANDOFF_REGISTER_MAP) $(HANDOFF_EQ_NETLIST) &&) \
	  $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(HANDOFF_EQ_NETLIST) \
	  EQ_DIR=$(HANDOFF_CHECK_DIR)/equivalence EQ_SCAN=stitched EQ_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(PNR_THREADS))

handoff-check-lef: $(HANDOFF_LEF)
	@$(call handoff_report,lef,python3 scripts/handoff/check_lef.py $(CHECK_HANDOFF_LEF) $(HANDOFF_DEF))

# Chip integration takes a new release's LEF as a drop-in, so its pins must be those of release 1.1,
# whose pins are kept in doc/results.
HANDOFF_PIN_REFERENCE ?= doc/results/tiree_frc_1.1_pins.lef

handoff-check-pins: $(HANDOFF_LEF)
	@$(call handoff_report,pins,python3 scripts/handoff/compare_lef_pins.py $(HANDOFF_PIN_REFERENCE) $(CHECK_HANDOFF_LEF))

# The three files must come from one extraction of the final layout and cover every net of it.
handoff-check-spef: $(HANDOFF_SPEFS) $(HANDOFF_NETLIST)
	@$(call handoff_report,spef,python3 scripts/handoff/check_spef.py $(HANDOFF_NETLIST) $(CHECK_HANDOFF_SPEFS))

# Per corner, the flat layout's port slacks and the same ports timed through a wrapper of the
# model, each in a session of its own, then compared.
handoff-check-liberty: $(HANDOFF_LIBS) $(HANDOFF_NODRIVE) $(HANDOFF_NETLIST)
	@mkdir -p $(HANDOFF_CHECK_DIR)/liberty $(HANDOFF_REPORTS)
	@rm -f $(HANDOFF_REPORTS)/liberty.txt
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  dir=$(HANDOFF_CHECK_DIR)/liberty/$$corner; mkdir -p $$dir; rm -f $$dir/*; \
	  model=""; for file in $(CHECK_HANDOFF_LIBS); do case $$file in *_$$corner.lib) model=$$file;; esac; done; \
	  test -n "$$model" || { echo "no model of corner $$corner in $(CHECK_HANDOFF_LIBS)"; exit 1; }; \
	  HANDOFF_CORNER=$$corner HANDOFF_SIDE=flat HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(TOP)_$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF_NODRIVE) HANDOFF_PORT_SDC=$$dir/flat_ports.sdc HANDOFF_SLACKS=$$dir/flat.tsv HANDOFF_LATENCIES=$$dir/latencies.tsv \
	    $(call handoff_session,$$dir/flat.log) scripts/handoff/check_model.tcl > /dev/null 2>&1 && \
	  python3 scripts/handoff/make_wrapper.py $(HANDOFF_NETLIST) $$dir/flat_ports.sdc $$dir/wrapper.v $$dir/wrapper.sdc \
	    $$dir/latencies.tsv \
	    --top $(TOP) > $$dir/wrapper.txt && \
	  HANDOFF_CORNER=$$corner HANDOFF_SIDE=wrapper HANDOFF_MODEL=$$model HANDOFF_WRAPPER=$$dir/wrapper.v \
	    HANDOFF_PORT_SDC=$$dir/wrapper.sdc HANDOFF_FLAT_SLACKS=$$dir/flat.tsv HANDOFF_SLACKS=$$dir/wrapper.tsv \
	    $(call handoff_session,$$dir/wrapper.log) scripts/handoff/check_model.tcl > /dev/null 2>&1 && \
	  python3 scripts/handoff/check_model.py $$corner $$model $$dir/latencies.tsv $$dir/flat.tsv $$dir/wrapper.tsv \
	    >> $(HANDOFF_REPORTS)/liberty.txt 2>&1 || \
	  { failed="$$failed $$corner"; echo "CHECK FAIL ($$corner: see the logs in $$dir)" >> $(HANDOFF_REPORTS)/liberty.txt; \
	    { tail -n 3 $$dir/*.log 2>/dev/null || true; } | sed "s/^/    /" >> $(HANDOFF_REPORTS)/liberty.txt; }; \
	done; \
	cat $(HANDOFF_REPORTS)/liberty.txt; \
	if [ -n "$$failed" ]; then echo "$@: CHECK FAIL ($${failed# })" | tee -a $(HANDOFF_REPORTS)/liberty.txt; exit 1; fi; \
	echo "$@: CHECK PASS" | tee -a $(HANDOFF_REPORTS)/liberty.txt

# Per mode, the final netlist read once with the hand-off SDC and once with the project's.
handoff-check-sdc: $(HANDOFF_SDCS) $(HANDOFF_NETLIST)
	@mkdir -p $(HANDOFF_CHECK_DIR)/sdc $(HANDOFF_REPORTS)
	@rm -f $(HANDOFF_REPORTS)/sdc.txt
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  dir=$(HANDOFF_CHECK_DIR)/sdc/$$mode; mkdir -p $$dir; rm -f $$dir/*; \
	  sdc=""; for file in $(CHECK_HANDOFF_SDCS); do case $$file in *_$$mode.sdc) sdc=$$file;; esac; done; \
	  test -n "$$sdc" || { echo "no SDC of mode $$mode in $(CHECK_HANDOFF_SDCS)"; exit 1; }; \
	  project=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	  for side in handoff project; do \
	    file=$$([ $$side = handoff ] && echo $$sdc || echo $$project); \
	    HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF_PATTERN=$(HANDOFF_SPEF_PATTERN) HANDOFF_CHECK_SDC=$$file \
	      HANDOFF_RESULT=$$dir/$$side $(call handoff_session,$$dir/$$side.log) scripts/handoff/check_sdc.tcl \
	      > /dev/null 2>&1 || echo "session $$side ended with an error, log $$dir/$$side.log" >> $$dir/sessions.txt; \
	  done; \
	  { echo "$$mode mode, $$sdc against $$project"; cat $$dir/sessions.txt 2>/dev/null || true; } >> $(HANDOFF_REPORTS)/sdc.txt; \
	  test ! -s $$dir/sessions.txt && \
	  python3 scripts/handoff/check_sdc.py $$sdc $$dir/handoff $$dir/project >> $(HANDOFF_REPORTS)/sdc.txt 2>&1 || \
	  { failed="$$failed $$mode"; echo "CHECK FAIL ($$mode)" >> $(HANDOFF_REPORTS)/sdc.txt; }; \
	done; \
	cat $(HANDOFF_REPORTS)/sdc.txt; \
	if [ -n "$$failed" ]; then echo "$@: CHECK FAIL ($${failed# })" | tee -a $(HANDOFF_REPORTS)/sdc.txt; exit 1; fi; \
	echo "$@: CHECK PASS" | tee -a $(HANDOFF_REPORTS)/sdc.txt
