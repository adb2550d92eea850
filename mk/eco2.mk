# ECO 2
# Release 1.3 is the base and stays buildable as it is. The patch in eco/eco2 is applied to a copy of
# its RTL and benches under $(ECO2_DIR)/src, which is synthesized for the equivalence and sign-off
# checks. The layout is the base's final database with the spare cells rewired by the mapping in
# metal alone, in $(ECO2_DIR)/flow, whose files carry the base's stage names.
ECO2_DIR       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_PATCHES   := eco/eco2/rtl.patch eco/eco2/bench.patch eco/eco2/scan_exit.patch
ECO2_RTL       := $(RTL_FILES:%=$(ECO2_SRC)/%)
ECO2_BENCH     := $(ECO2_SRC)/tb/tiree_frc_tb.sv
ECO2_SCAN_EXIT := $(ECO2_SRC)/tests/scan/scan_exit_tb.sv
ECO2_DESIGN    := $(ECO2_DIR)/design.json
ECO2_MAPPING   := eco/eco2/mapping.tcl

.PHONY: eco2-sources eco2-synth eco2 eco2-gds

eco2-sources: $(ECO2_DESIGN)

# The copy is made afresh whenever the base sources or the patches change.
$(ECO2_DIR)/src.stamp: $(RTL_FILES) $(RTL_HEADERS) $(wildcard rtl/models/*.v) tb/tiree_frc_tb.sv \
  tests/scan/scan_exit_tb.sv $(ECO2_PATCHES)
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests/scan
	cp -r rtl/. $(ECO2_SRC)/rtl/
	cp tb/tiree_frc_tb.sv $(ECO2_SRC)/tb/
	cp tests/scan/scan_exit_tb.sv $(ECO2_SRC)/tests/scan/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $@

$(ECO2_RTL) $(ECO2_BENCH) $(ECO2_SCAN_EXIT): $(ECO2_DIR)/src.stamp

$(ECO2_DESIGN): design.json eco/eco2/design.py $(ECO2_DIR)/src.stamp
	python3 eco/eco2/design.py design.json $(ECO2_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The base's script and settings, on the patched copy. Its netlist is the sign-off's files.synth.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/$(TOP).v

eco2-synth: $(ECO2_NETLIST)

$(eval $(call stamp,eco2_synth,$(ECO2_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT),$(SYNTH_CMD) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE),$(ECO2_DIR)/src.stamp))

$(ECO2_NETLIST): $(STAMPS)/eco2_synth
	@mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL)" RTL_INCLUDE=$(ECO2_SRC)/rtl \
	  $(SYNTH_CMD) 2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log

# ECO STAGE AND FINISH
# The stage rewires the spares of the base's final database and routes the changed nets. The
# base's finish script then checks the fill, extracts and reports the ECO's database as it did the
# base's, and the stream is merged as the base's is.
ECO2_FLOW := $(ECO2_DIR)/flow

$(eval $(call stamp,eco2_stage,$(FLOW_DIR)/9_final.odb $(ECO2_MAPPING) eco/eco2/eco.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PNR_CMD) $(FAST_LIBS),$(FLOW_DIR)/9_final.odb,ROUTING|SPARES|CLOCK TREE TRIAL|CORNERS|DETAILED ROUTE))
$(eval $(call stamp,eco2_final,$(ECO2_FLOW)/8_eco.odb flow/finish.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PNR_CMD) $(FAST_LIBS),$(ECO2_FLOW)/8_eco.odb,ROUTING|POWER|CLOCK TREE TRIAL|CORNERS|DETAILED ROUTE|FINISH))
$(eval $(call stamp,eco2_gds,$(ECO2_FLOW)/9_final.def flow/gds.py $(CELL_GDS) $(KLAYOUT_TECH),$(KLAYOUT_CMD) $(LEF_FILES) $(GDS_ALLOW_EMPTY),$(ECO2_FLOW)/9_final.odb))

eco2: $(ECO2_FLOW)/9_final.odb $(ECO2_NETLIST) $(ECO2_DESIGN)
eco2-gds: $(ECO2_FLOW)/9_final.gds

# The chains and the spare listing are the base's: no cell is added, removed or moved.
$(ECO2_FLOW)/8_eco.odb: $(STAMPS)/eco2_stage $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/spares.txt
	@mkdir -p $(ECO2_FLOW)
	cp $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/spares.txt $(ECO2_FLOW)/
	FLOW_DIR=$(ECO2_FLOW) ECO2_START_DB=$(FLOW_DIR)/9_final.odb ECO2_MAPPING=$(ECO2_MAPPING) \
	  $(PNR_CMD) -log $(ECO2_FLOW)/8_eco.log eco/eco2/eco.tcl

$(ECO2_FLOW)/scan_chains.txt $(ECO2_FLOW)/spares.txt $(ECO2_FLOW)/eco2_nets.txt: $(ECO2_FLOW)/8_eco.odb

$(ECO2_FLOW)/9_final.odb: $(STAMPS)/eco2_final
	FLOW_DIR=$(ECO2_FLOW) $(PNR_CMD) -log $(ECO2_FLOW)/9_final.log flow/finish.tcl

$(ECO2_FLOW)/9_final.def $(ECO2_FLOW)/9_final.v $(ECO2_FLOW)/9_final.spef: $(ECO2_FLOW)/9_final.odb

$(ECO2_FLOW)/9_final.gds: $(STAMPS)/eco2_gds
	GDS_DEF=$(ECO2_FLOW)/9_final.def GDS_OUT=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT_CMD) 2>&1 | tee $(ECO2_FLOW)/gds.log

# OWN CHECKS ON THE ECO LAYOUT
# The base's checks, pointed at the ECO's netlist, database, chains and folders, and those of the
# metal-only change: the spares against the mapping, the masks against the base's stream.
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_CHECKS  := eco2-spares eco2-spare-paths eco2-masks eco2-equivalence eco2-signoff-scripts eco2-sims eco2-route-check

.PHONY: eco2-spares eco2-spare-paths eco2-spare-paths-estimate eco2-spares-bad eco2-masks eco2-equivalence eco2-signoff-scripts eco2-sims \
  eco2-route-check eco2-checks eco2-drc-windows signoff-eco2

eco2-spares: $(ECO2_FLOW)/9_final.odb
	$(MAKE) --no-print-directory check-spares FINAL_DB=$(ECO2_FLOW)/9_final.odb REPORT_DIR=$(ECO2_REPORTS) \
	  CHECK_SPARE_MAPPING=$(ECO2_MAPPING)

eco2-spare-paths: $(ECO2_FLOW)/9_final.odb
	$(MAKE) --no-print-directory report-spare-paths FINAL_DB=$(ECO2_FLOW)/9_final.odb \
	  FINAL_SPEF=$(ECO2_FLOW)/9_final.spef REPORT_DIR=$(ECO2_REPORTS)

# The same paths on the edited database before routing, with placement estimates of the wires
eco2-spare-paths-estimate: $(ECO2_FLOW)/8_eco.odb
	$(MAKE) --no-print-directory report-spare-paths FINAL_DB=$(ECO2_FLOW)/8_eco_edits.odb \
	  FINAL_SPEF=placement REPORT_DIR=$(ECO2_DIR)/reports-estimate

# The spare check must fail on a database with a used spare put back on its tie and one with an
# unused spare rewired, which eco/eco2/bad_spares.tcl writes from the ECO's database.
eco2-spares-bad: $(ECO2_FLOW)/9_final.odb
	@mkdir -p $(ECO2_DIR)/bad
	FLOW_DIR=$(ECO2_FLOW) BAD_DIR=$(ECO2_DIR)/bad $(PNR_CMD) -log $(ECO2_DIR)/bad/bad_spares.log eco/eco2/bad_spares.tcl
	@failed=""; \
	for bad in on_tie rewired; do \
	  if $(MAKE) --no-print-directory check-spares FINAL_DB=$(ECO2_DIR)/bad/$$bad.odb REPORT_DIR=$(ECO2_DIR)/bad/$$bad \
	    CHECK_SPARE_MAPPING=$(ECO2_MAPPING) > $(ECO2_DIR)/bad/$$bad.txt 2>&1; then failed="$$failed $$bad"; fi; \
	  grep -m 3 '^FAIL' $(ECO2_DIR)/bad/$$bad/check_spares.txt | sed "s/^/$$bad: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-spares-bad: CHECK FAIL (passed on:$$failed)"; exit 1; fi; \
	echo "eco2-spares-bad: CHECK PASS (the spare check failed on both bad databases)"

eco2-masks: $(ECO2_FLOW)/9_final.gds $(FLOW_DIR)/9_final.gds
	@mkdir -p $(ECO2_REPORTS)
	python3 scripts/compare_masks.py $(FLOW_DIR)/9_final.gds $(ECO2_FLOW)/9_final.gds --tech $(KLAYOUT_TECH) \
	  --threads 4 --report $(ECO2_REPORTS)/masks.txt

# The checker matches registers by name, so the copy of the netlist that it proves names each
# used spare flop by the RTL register that the mapping gives it.
eco2-equivalence: $(ECO2_FLOW)/9_final.v $(ECO2_NETLIST)
	@mkdir -p $(ECO2_DIR)/equivalence
	python3 scripts/rename_registers.py $(ECO2_FLOW)/9_final.v $(ECO2_MAPPING) $(ECO2_NETLIST) \
	  $(ECO2_DIR)/equivalence/netlist_renamed.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO2_DIR)/equivalence/netlist_renamed.v EQ_RTL="$(ECO2_RTL)" \
	  EQ_INCLUDE=$(ECO2_SRC)/rtl EQ_STAGES=$(ECO2_SYNTH_DIR)/stages EQ_SCAN=stitched EQ_DIR=$(ECO2_DIR)/equivalence/run

eco2-signoff-scripts: $(ECO2_FLOW)/9_final.odb
	$(MAKE) --no-print-directory signoff-scripts FINAL_DB=$(ECO2_FLOW)/9_final.odb \
	  FINAL_SPEF=$(ECO2_FLOW)/9_final.spef REPORT_DIR=$(ECO2_REPORTS) CHECK_SPARE_MAPPING=$(ECO2_MAPPING)

eco2-sims: $(ECO2_FLOW)/9_final.v $(ECO2_FLOW)/scan_chains.txt $(ECO2_SCAN_EXIT)
	rc=0; \
	$(MAKE) --no-print-directory sim-clocks sim-reset CHECK_NETLIST=$(ECO2_FLOW)/9_final.v \
	  CHECK_DIR=$(ECO2_DIR)/checks || rc=1; \
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(ECO2_FLOW)/9_final.v \
	  SCAN_CHAINS=$(ECO2_FLOW)/scan_chains.txt SCAN_DIR=$(ECO2_DIR)/scan || rc=1; \
	$(MAKE) --no-print-directory sim-scan-exit SCAN_NETLIST=$(ECO2_FLOW)/9_final.v \
	  SCAN_CHAINS=$(ECO2_FLOW)/scan_chains.txt SCAN_EXIT_DIR=$(ECO2_DIR)/scan-exit \
	  SCAN_EXIT_BENCH=$(ECO2_SCAN_EXIT) || rc=1; \
	$(MAKE) --no-print-directory sim-gating GATING_NETLIST=$(ECO2_FLOW)/9_final.v GATING_STOP_US=$(SIGNOFF_GATING_US) \
	  GATING_BENCH=$(ECO2_BENCH) \
	  GATING_DIR=$(ECO2_DIR)/gating || rc=1; \
	exit $$rc

eco2-route-check: $(ECO2_FLOW)/9_final.odb
	python3 scripts/check_route.py $(ECO2_FLOW)/9_final.log

# Every own check runs even when an earlier one fails.
eco2-checks:
	@failed=""; \
	for target in $(ECO2_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-checks: CHECK FAIL ($${failed# })"; exit 1; fi; \
	echo "eco2-checks: CHECK PASS"

ECO2_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_eco2

signoff-eco2: $(ECO2_FLOW)/9_final.gds $(ECO2_FLOW)/9_final.v $(ECO2_NETLIST) $(ECO2_DESIGN)
	rc=0; \
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory eco2-checks || rc=1; \
	exit $$rc

# DRC WINDOWS OF THE REROUTED NETS
# The windows that each rerouted net crosses, against those that the given sign-off runs judged.
ECO2_DRC_RUNS ?= $(ECO2_SIGNOFF_OUT)

eco2-drc-windows: $(ECO2_FLOW)/9_final.def $(ECO2_FLOW)/eco2_nets.txt
	python3 scripts/drc_windows.py $(ECO2_DRC_RUNS) --nets $(ECO2_FLOW)/9_final.def $(ECO2_FLOW)/eco2_nets.txt

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The base's hand-off rules, pointed at the ECO's final files, with the equivalence of its netlist
# taken against the patched RTL. The ECO's LEF must carry the base's pins exactly.
ECO2_HANDOFF := $(ECO2_DIR)/handoff

.PHONY: eco2-handoff eco2-handoff-pins

eco2-handoff: $(ECO2_FLOW)/9_final.gds $(ECO2_FLOW)/9_final.v
	rc=0; \
	EQ_RTL="$(ECO2_RTL)" EQ_INCLUDE=$(ECO2_SRC)/rtl EQ_STAGES=$(ECO2_SYNTH_DIR)/stages \
	  $(MAKE) --no-print-directory handoff HANDOFF_FLOW=$(abspath $(ECO2_FLOW)) HANDOFF_DIR=$(ECO2_HANDOFF) \
	  HANDOFF_REGISTER_MAP="$(ECO2_MAPPING) $(ECO2_NETLIST)" || rc=1; \
	$(MAKE) --no-print-directory eco2-handoff-pins || rc=1; \
	exit $$rc

# The base's LEF is built first where it is missing.
eco2-handoff-pins: $(HANDOFF_LEF)
	python3 scripts/handoff/compare_lef_pins.py $(HANDOFF_LEF) $(ECO2_HANDOFF)/lef/$(TOP).lef \
	  | tee $(ECO2_HANDOFF)/reports/lef_pins.txt

# PICTURE
# The rerouted nets by layer, the used spares and the base cells whose pins moved
ECO2_PICTURE := doc/images/eco2.svg

.PHONY: picture-eco2

picture-eco2: $(ECO2_FLOW)/9_final.def $(ECO2_FLOW)/eco2_nets.txt
	python3 scripts/draw_eco.py $(ECO2_FLOW)/9_final.def $(ECO2_MAPPING) $(ECO2_FLOW)/eco2_nets.txt $(ECO2_PICTURE)
