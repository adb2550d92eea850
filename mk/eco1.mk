# ECO 1
# Release 1.0 stays buildable as it is. The patch in eco/eco1 is applied to a copy of its RTL and
# bench under $(ECO1_DIR)/src, which is synthesized, and the ECO stage edits the released routed
# database into $(ECO1_DIR)/flow, whose files carry the released stage names.
ECO1_DIR    := $(BUILD)/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco1/scan_exit.patch
ECO1_RTL    := $(RTL_FILES:%=$(ECO1_SRC)/%)
ECO1_BENCH  := $(ECO1_SRC)/tb/tiree_frc_tb.sv
ECO1_SCAN_EXIT := $(ECO1_SRC)/tests/scan/scan_exit_tb.sv
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-sources

eco1-sources: $(ECO1_DESIGN)

# The copy is made afresh whenever the released sources or the patches change.
$(ECO1_DIR)/src.stamp: $(RTL_FILES) $(RTL_HEADERS) $(wildcard rtl/models/*.v) tb/tiree_frc_tb.sv \
  tests/scan/scan_exit_tb.sv $(ECO1_PATCHES)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests/scan
	cp -r rtl/. $(ECO1_SRC)/rtl/
	cp tb/tiree_frc_tb.sv $(ECO1_SRC)/tb/
	cp tests/scan/scan_exit_tb.sv $(ECO1_SRC)/tests/scan/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $@

$(ECO1_RTL) $(ECO1_BENCH) $(ECO1_SCAN_EXIT): $(ECO1_DIR)/src.stamp

$(ECO1_DESIGN): design.json eco/eco1/design.py $(ECO1_DIR)/src.stamp
	python3 eco/eco1/design.py design.json $(ECO1_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The released script and settings, on the patched copy.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/$(TOP).v

.PHONY: eco1-synth

eco1-synth: $(ECO1_NETLIST)

$(eval $(call stamp,eco1_synth,$(ECO1_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT),$(SYNTH_CMD) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE),$(ECO1_DIR)/src.stamp))

$(ECO1_NETLIST): $(STAMPS)/eco1_synth
	@mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)" RTL_INCLUDE=$(ECO1_SRC)/rtl \
	  $(SYNTH_CMD) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

# CONES
# The changed endpoints and their cones, from the released and the patched netlists
ECO1_FLOW  := $(ECO1_DIR)/flow
ECO1_PATCH := $(ECO1_FLOW)/eco1_patch.tcl

$(ECO1_PATCH): $(NETLIST) $(ECO1_NETLIST) eco/eco1/cones.py
	@mkdir -p $(ECO1_FLOW)
	python3 eco/eco1/cones.py $(NETLIST) $(ECO1_NETLIST) $@ $(ECO1_FLOW)/eco1_cones.txt $(SLOW_LIBS)

# ECO STAGE AND FINISH
# The stage edits the released final database. The released finish script then fills, checks and
# reports the ECO's database as it did the release's.
ECO1_SCRIPTS := eco/eco1/eco.tcl eco/eco1/settings.tcl flow/settings.tcl

$(eval $(call stamp,eco1_stage,$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/scan_chains.txt $(ECO1_PATCH) $(ECO1_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT),$(PNR_CMD) $(FAST_LIBS),$(FLOW_DIR)/9_final.odb $(ECO1_PATCH)))
$(eval $(call stamp,eco1_final,$(ECO1_FLOW)/8_eco.odb flow/finish.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PNR_CMD) $(FAST_LIBS),$(ECO1_FLOW)/8_eco.odb))
$(eval $(call stamp,eco1_gds,$(ECO1_FLOW)/9_final.def flow/gds.py $(CELL_GDS) $(KLAYOUT_TECH),$(KLAYOUT_CMD) $(LEF_FILES) $(GDS_ALLOW_EMPTY),$(ECO1_FLOW)/9_final.odb))

.PHONY: eco1 eco1-gds

eco1: $(ECO1_FLOW)/9_final.odb
eco1-gds: $(ECO1_FLOW)/9_final.gds

$(ECO1_FLOW)/8_eco.odb: $(STAMPS)/eco1_stage
	FLOW_DIR=$(ECO1_FLOW) ECO1_START_DB=$(FLOW_DIR)/9_final.odb ECO1_START_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  ECO1_PATCH=$(ECO1_PATCH) $(PNR_CMD) -log $(ECO1_FLOW)/8_eco.log eco/eco1/eco.tcl

$(ECO1_FLOW)/scan_chains.txt $(ECO1_FLOW)/eco1_changes.txt: $(ECO1_FLOW)/8_eco.odb

$(ECO1_FLOW)/9_final.odb: $(STAMPS)/eco1_final
	FLOW_DIR=$(ECO1_FLOW) $(PNR_CMD) -log $(ECO1_FLOW)/9_final.log flow/finish.tcl

$(ECO1_FLOW)/9_final.def $(ECO1_FLOW)/9_final.v: $(ECO1_FLOW)/9_final.odb

$(ECO1_FLOW)/9_final.gds: $(STAMPS)/eco1_gds
	GDS_DEF=$(ECO1_FLOW)/9_final.def GDS_OUT=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT_CMD) 2>&1 | tee $(ECO1_FLOW)/gds.log

# FROZEN TABLE
# The committed table must match the ECO stage's changes: eco1-frozen writes it, and
# eco1-frozen-check fails where the build differs from what is committed.
ECO1_FROZEN := signoff/tiree_frc_eco1.frozen.toml

.PHONY: eco1-frozen eco1-frozen-check

eco1-frozen: $(ECO1_FLOW)/eco1_changes.txt
	python3 eco/eco1/frozen.py $< $(ECO1_FLOW)/eco1_cones.txt $(ECO1_FROZEN)

eco1-frozen-check: $(ECO1_FLOW)/eco1_changes.txt
	python3 eco/eco1/frozen.py $< $(ECO1_FLOW)/eco1_cones.txt $(ECO1_FLOW)/frozen.toml
	@if diff -u $(ECO1_FROZEN) $(ECO1_FLOW)/frozen.toml; then echo "eco1-frozen-check: CHECK PASS"; \
	else echo "eco1-frozen-check: CHECK FAIL (the ECO's changes differ from $(ECO1_FROZEN))"; exit 1; fi

# OWN CHECKS ON THE ECO LAYOUT
# The released checks, pointed at the ECO's netlist, database, chains and folders.
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_eco1
ECO1_CHECKS      := eco1-frozen-check eco1-signoff-scripts eco1-sims eco1-route-check

.PHONY: eco1-equivalence eco1-signoff-scripts eco1-sims eco1-route-check eco1-checks signoff-eco1

eco1-equivalence: $(ECO1_FLOW)/9_final.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO1_FLOW)/9_final.v EQ_RTL="$(ECO1_RTL)" \
	  EQ_INCLUDE=$(ECO1_SRC)/rtl EQ_STAGES=$(ECO1_SYNTH_DIR)/stages EQ_SCAN=stitched EQ_DIR=$(ECO1_DIR)/equivalence

eco1-signoff-scripts: $(ECO1_FLOW)/9_final.odb
	$(MAKE) --no-print-directory signoff-scripts FINAL_DB=$(ECO1_FLOW)/9_final.odb \
	  FINAL_SPEF=$(ECO1_FLOW)/9_final.spef REPORT_DIR=$(ECO1_DIR)/reports

eco1-sims: $(ECO1_FLOW)/9_final.v $(ECO1_FLOW)/scan_chains.txt $(ECO1_SCAN_EXIT)
	rc=0; \
	$(MAKE) --no-print-directory sim-clocks sim-reset CHECK_NETLIST=$(ECO1_FLOW)/9_final.v \
	  CHECK_DIR=$(ECO1_DIR)/checks || rc=1; \
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(ECO1_FLOW)/9_final.v \
	  SCAN_CHAINS=$(ECO1_FLOW)/scan_chains.txt SCAN_DIR=$(ECO1_DIR)/scan || rc=1; \
	$(MAKE) --no-print-directory sim-scan-exit SCAN_NETLIST=$(ECO1_FLOW)/9_final.v \
	  SCAN_CHAINS=$(ECO1_FLOW)/scan_chains.txt SCAN_EXIT_DIR=$(ECO1_DIR)/scan-exit \
	  SCAN_EXIT_BENCH=$(ECO1_SCAN_EXIT) || rc=1; \
	exit $$rc

eco1-route-check: $(ECO1_FLOW)/9_final.odb
	python3 scripts/check_route.py $(ECO1_FLOW)/9_final.log

# Every own check runs even when an earlier one fails.
eco1-checks:
	@failed=""; \
	for target in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: CHECK FAIL ($${failed# })"; exit 1; fi; \
	echo "eco1-checks: CHECK PASS"

signoff-eco1: $(ECO1_FLOW)/9_final.gds $(ECO1_FLOW)/9_final.v $(ECO1_NETLIST) $(ECO1_DESIGN)
	rc=0; \
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory eco1-checks || rc=1; \
	exit $$rc

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The released hand-off rules, pointed at the ECO's final files, with the equivalence of its
# netlist taken against the patched RTL. The ECO's LEF must carry the release's pins exactly.
ECO1_HANDOFF := $(ECO1_DIR)/handoff

.PHONY: eco1-handoff eco1-handoff-pins

eco1-handoff: $(ECO1_FLOW)/9_final.gds $(ECO1_FLOW)/9_final.v
	rc=0; \
	EQ_RTL="$(ECO1_RTL)" EQ_INCLUDE=$(ECO1_SRC)/rtl EQ_STAGES=$(ECO1_SYNTH_DIR)/stages \
	  $(MAKE) --no-print-directory handoff HANDOFF_FLOW=$(abspath $(ECO1_FLOW)) HANDOFF_DIR=$(ECO1_HANDOFF) || rc=1; \
	$(MAKE) --no-print-directory eco1-handoff-pins || rc=1; \
	exit $$rc

eco1-handoff-pins:
	python3 scripts/handoff/compare_lef_pins.py $(HANDOFF_LEF) $(ECO1_HANDOFF)/lef/$(TOP).lef \
	  | tee $(ECO1_HANDOFF)/reports/lef_pins.txt

# PICTURE
# The ECO's new cells over the die and its macros, committed as doc/images/eco1.svg
.PHONY: eco1-picture

eco1-picture: $(ECO1_FLOW)/9_final.def $(ECO1_FLOW)/eco1_changes.txt eco/eco1/draw.py
	python3 eco/eco1/draw.py $(ECO1_FLOW)/9_final.def $(ECO1_FLOW)/eco1_changes.txt doc/images/eco1.svg $(LEF_FILES)
