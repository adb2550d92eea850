# ECO 1
# Release 1.0 stays buildable as it is. The patch in eco/eco1 is applied to a copy of its RTL and
# bench under $(ECO1_DIR)/src, which is synthesized, and the ECO stage edits the released routed
# database into $(ECO1_DIR)/flow, whose files carry the released stage names.
ECO1_DIR    := $(BUILD)/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_RTL    := $(RTL_FILES:%=$(ECO1_SRC)/%)
ECO1_BENCH  := $(ECO1_SRC)/tb/tiree_frc_tb.sv
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-sources

eco1-sources: $(ECO1_DESIGN)

# The copy is made afresh whenever the released sources or the patches change.
$(ECO1_DIR)/src.stamp: $(RTL_FILES) $(RTL_HEADERS) $(wildcard rtl/models/*.v) tb/tiree_frc_tb.sv $(ECO1_PATCHES)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl/. $(ECO1_SRC)/rtl/
	cp tb/tiree_frc_tb.sv $(ECO1_SRC)/tb/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $@

$(ECO1_RTL) $(ECO1_BENCH): $(ECO1_DIR)/src.stamp

$(ECO1_DESIGN): design.json eco/eco1/design.py $(ECO1_DIR)/src.stamp
	python3 eco/eco1/design.py design.json $(ECO1_SRC) $@
