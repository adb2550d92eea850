TOP   := tiree_frc
BUILD := build

include tools/tools.mk

.DEFAULT_GOAL := all

.NOTPARALLEL:
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# LVT comes first, so flops and clock cells are taken from it.
VT_ORDER   := LVT RVT SLVT
SLOW_LIBS  := $(foreach vt,$(VT_ORDER),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
# The FF views of the same releases. A newer SIMPLE_RVT_FF release lies beside them and is not read.
FAST_LIBS  := $(subst _SS_,_FF_,$(SLOW_LIBS))
MACROS     := fakeram7_2048x39 fakeregfile_128x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
LEF_FILES  := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The stream is merged by KLayout with the kit's layer map. The kit ships no layout for its fake
# memories, which stay empty cells.
KLAYOUT         ?= klayout
KLAYOUT_CMD      = $(KLAYOUT) -zz -r flow/gds.py
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := ^fake.*

# DFFHQx4 has no scan twin, SDF* come in only by the scan swap, and flops stay LVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# DESIGN
RTL_FILES   ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_HEADERS ?= $(sort $(wildcard rtl/*.vh))
RTL_INCLUDE ?= rtl
SDC_FUNC    ?= constraints/func.sdc
SDC_SHIFT   ?= constraints/shift.sdc
SIGNOFF_DIR ?= /opt/signoff

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
STAMPS    := $(BUILD)/stamps
NETLIST   := $(SYNTH_DIR)/$(TOP).v
PICTURE   := doc/images/placement.png
ROUTED_PICTURE := doc/images/layout.png
SPARE_PICTURE  := doc/images/spares.svg

export TOP PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS LEF_FILES DONT_USE RTL_FILES RTL_INCLUDE
export SYNTH_DIR SYNTH_THREADS FLOW_DIR NETLIST SDC_FUNC SDC_SHIFT SIGNOFF_DIR CTS_TOOL_ARGS ECO_HOLD_ARGS

.PHONY: all synth floorplan pdn scan-swap spares place cts-trial cts route eco final gds power-sources picture picture-spares \
  picture-routed check-floorplan early equivalence signoff signoff-base model versions clean FORCE

all: place cts-trial picture check-floorplan

# CONTENT STAMPS
# A stamp is the hash of its inputs' contents and settings. It is rewritten only when that hash
# changes, so a stage reruns on a changed input and never on a touched one. The new hash goes to a
# file named by the shell's process, so that two makes may check the stamps at once.
# Each layout stage hashes only the sections of flow/settings.tcl that it reads (headings in
# capitals), so that a change of, say, the placement density restarts the flow at placement.
FLOW_SETTINGS   := flow/settings.tcl
COMMON_SECTIONS := KIT|SESSION|REPORTS

settings_sections = awk -v want='$(COMMON_SECTIONS)|$(1)' \
  'BEGIN { split(want, names, "|"); for (i in names) wanted[names[i]] = 1 } \
   /^\# [A-Z][A-Z -]*$$$$/ { keep = (substr($$$$0, 3) in wanted) } keep' $(FLOW_SETTINGS)

define stamp
$(STAMPS)/$(1): FORCE | $(4)
	@mkdir -p $(STAMPS)
	@new=$$@.new$$$$$$$$; \
	{ sha256sum $(2); echo '$(3)'; $(if $(5),$(call settings_sections,$(5));) } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_HEADERS) $(SDC_FUNC) $(SYNTH_SCRIPT),$(SYNTH_CMD) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE)))
$(eval $(call stamp,floorplan,$(NETLIST) $(SDC_FUNC) flow/floorplan.tcl flow/macros.tcl doc/results/tiree_frc_1.1_pins.lef,$(PNR_CMD) $(LEF_FILES),$(NETLIST),OUTLINE|KEEP-OUT|MACROS|PINS|ROUTING|POWER))
$(eval $(call stamp,pdn,$(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl,$(PNR_CMD),$(FLOW_DIR)/1_floorplan.odb,POWER))
$(eval $(call stamp,scan_swap,$(FLOW_DIR)/2_pdn.odb flow/scan_swap.tcl,$(PNR_CMD),$(FLOW_DIR)/2_pdn.odb,SCAN))
$(eval $(call stamp,place_global,$(FLOW_DIR)/3_scan_swap.odb $(SDC_FUNC) flow/place_global.tcl,$(PNR_CMD),$(FLOW_DIR)/3_scan_swap.odb,ROUTING|PLACEMENT))
$(eval $(call stamp,spares,$(FLOW_DIR)/4_1_global.odb $(SDC_FUNC) flow/spares.tcl,$(PNR_CMD),$(FLOW_DIR)/4_1_global.odb,SCAN|SPARES|CLOCK TREE TRIAL))
$(eval $(call stamp,place,$(FLOW_DIR)/4_2_spares.odb $(SDC_FUNC) flow/place.tcl flow/scan_stitch.tcl,$(PNR_CMD),$(FLOW_DIR)/4_2_spares.odb,ROUTING|PLACEMENT|SCAN|CLOCK TREE TRIAL))
$(eval $(call stamp,cts_trial,$(FLOW_DIR)/4_place.odb $(SDC_FUNC) flow/cts_trial.tcl flow/macro_clocks.tcl,$(PNR_CMD),$(FLOW_DIR)/4_place.odb,ROUTING|CLOCK TREE TRIAL))
$(eval $(call stamp,cts,$(FLOW_DIR)/4_place.odb $(SDC_FUNC) flow/cts.tcl flow/macro_clocks.tcl,$(PNR_CMD) $(FAST_LIBS) $(CTS_TOOL_ARGS),$(FLOW_DIR)/4_place.odb,ROUTING|CLOCK TREE TRIAL|CORNERS|CLOCK TREE))
$(eval $(call stamp,route_global,$(FLOW_DIR)/5_cts.odb $(SDC_FUNC) $(SDC_SHIFT) flow/route_global.tcl,$(PNR_CMD) $(FAST_LIBS),$(FLOW_DIR)/5_cts.odb,ROUTING|SCAN|CLOCK TREE TRIAL|CORNERS|CLOCK TREE|GLOBAL ROUTE))
$(eval $(call stamp,route_detail,$(FLOW_DIR)/6_grt.odb $(SDC_FUNC) flow/route_detail.tcl,$(PNR_CMD) $(FAST_LIBS),$(FLOW_DIR)/6_grt.odb,ROUTING|CLOCK TREE TRIAL|CORNERS|DETAILED ROUTE))
$(eval $(call stamp,eco,$(FLOW_DIR)/7_drt.odb $(FLOW_DIR)/7_drt.spef $(SDC_FUNC) $(SDC_SHIFT) flow/eco.tcl,$(PNR_CMD) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(ECO_HOLD_ARGS),$(FLOW_DIR)/7_drt.odb,ROUTING|CLOCK TREE TRIAL|CORNERS|CLOCK TREE|DETAILED ROUTE|ECO))
$(eval $(call stamp,final,$(FLOW_DIR)/8_eco.odb $(SDC_FUNC) $(SDC_SHIFT) flow/finish.tcl,$(PNR_CMD) $(FAST_LIBS),$(FLOW_DIR)/8_eco.odb,ROUTING|POWER|CLOCK TREE TRIAL|CORNERS|DETAILED ROUTE|FINISH))
$(eval $(call stamp,gds,$(FLOW_DIR)/9_final.def flow/gds.py $(CELL_GDS) $(KLAYOUT_TECH),$(KLAYOUT_CMD) $(LEF_FILES) $(GDS_ALLOW_EMPTY),$(FLOW_DIR)/9_final.odb))
$(eval $(call stamp,picture,$(FLOW_DIR)/4_place.def flow/picture.tcl,$(VIEWER_CMD) $(LEF_FILES) resize 50% colors 32,$(FLOW_DIR)/4_place.odb))
$(eval $(call stamp,picture_spares,$(FLOW_DIR)/9_final.def $(FLOW_DIR)/spares.txt scripts/draw_spares.py,python3,$(FLOW_DIR)/9_final.odb))
$(eval $(call stamp,picture_routed,$(FLOW_DIR)/9_final.def flow/picture.tcl,$(VIEWER_CMD) $(LEF_FILES) resize 50% colors 32,$(FLOW_DIR)/9_final.odb))

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@test -f $(SDC_FUNC) || { echo "missing constraints $(SDC_FUNC)"; exit 1; }
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log

# LAYOUT
# Each stage reads the database of the stage before it and writes its own .odb and .def.
define stage
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(2)
	@mkdir -p $(FLOW_DIR)
	$(PNR_CMD) -log $(FLOW_DIR)/$(1).log flow/$(3).tcl
endef

$(eval $(call stage,1_floorplan,floorplan,floorplan))
$(eval $(call stage,2_pdn,pdn,pdn))
$(eval $(call stage,3_scan_swap,scan_swap,scan_swap))
$(eval $(call stage,4_1_global,place_global,place_global))
$(eval $(call stage,4_2_spares,spares,spares))
$(eval $(call stage,4_place,place,place))
$(eval $(call stage,5_cts_trial,cts_trial,cts_trial))
$(eval $(call stage,5_cts,cts,cts))
$(eval $(call stage,6_grt,route_global,route_global))
$(eval $(call stage,7_drt,route_detail,route_detail))
$(eval $(call stage,8_eco,eco,eco))
$(eval $(call stage,9_final,final,finish))

$(FLOW_DIR)/4_2_spares.def $(FLOW_DIR)/spares.txt: $(FLOW_DIR)/4_2_spares.odb
$(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/7_drt.spef: $(FLOW_DIR)/7_drt.odb
$(FLOW_DIR)/9_final.def $(FLOW_DIR)/9_final.v: $(FLOW_DIR)/9_final.odb

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
scan-swap: $(FLOW_DIR)/3_scan_swap.odb
spares:    $(FLOW_DIR)/4_2_spares.odb
place:     $(FLOW_DIR)/4_place.odb
cts-trial: $(FLOW_DIR)/5_cts_trial.odb
cts:       $(FLOW_DIR)/5_cts.odb
route:     $(FLOW_DIR)/7_drt.odb
eco:       $(FLOW_DIR)/8_eco.odb
final:     $(FLOW_DIR)/9_final.odb
gds:       $(FLOW_DIR)/9_final.gds

# GDS
$(FLOW_DIR)/9_final.gds: $(STAMPS)/gds
	GDS_DEF=$(FLOW_DIR)/9_final.def GDS_OUT=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT_CMD) 2>&1 | tee $(FLOW_DIR)/gds.log

# POWER SOURCES
# The bump points that the IR check feeds each rail from, read off the grid. The file is committed.

power-sources: $(FLOW_DIR)/2_pdn.odb
	$(PNR_CMD) -log $(FLOW_DIR)/power_sources.log scripts/power_sources.tcl

# PICTURE
# The place-and-route tool draws no pictures, so the open OpenROAD reads the placed DEF.
VIEWER     ?= openroad
VIEWER_CMD  = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads 1

picture: $(PICTURE)
picture-routed: $(ROUTED_PICTURE)
picture-spares: $(SPARE_PICTURE)

$(PICTURE): $(STAMPS)/picture
	@mkdir -p $(dir $@)
	PICTURE=$(FLOW_DIR)/placement_full.png PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_NETS=all \
	  $(VIEWER_CMD) -log $(FLOW_DIR)/picture.log flow/picture.tcl
	convert $(FLOW_DIR)/placement_full.png -resize 50% -colors 32 $@

# The spare groups over the macros, drawn from the final DEF and the spare stage's list
$(SPARE_PICTURE): $(STAMPS)/picture_spares
	@mkdir -p $(dir $@)
	python3 scripts/draw_spares.py $(FLOW_DIR)/9_final.def $(FLOW_DIR)/spares.txt $@

# The routed layout with its clock nets, the README's picture
$(ROUTED_PICTURE): $(STAMPS)/picture_routed
	@mkdir -p $(dir $@)
	PICTURE=$(FLOW_DIR)/routed_full.png PICTURE_DEF=$(FLOW_DIR)/9_final.def PICTURE_NETS=clock \
	  $(VIEWER_CMD) -log $(FLOW_DIR)/picture_routed.log flow/picture.tcl
	convert $(FLOW_DIR)/routed_full.png -resize 50% -colors 32 $@

# CHECKS
# The floorplan check runs on every call, since it judges the database as it stands.
# CHECK_DB=FILE points it at another database.
CHECK_DB ?= $(FLOW_DIR)/4_place.odb

check-floorplan: $(FLOW_DIR)/4_place.odb
	CHECK_DB=$(CHECK_DB) $(PNR_CMD) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

SIGNOFF     ?= signoff
EARLY_DIR   := $(BUILD)/signoff-early

early: $(FLOW_DIR)/4_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/4_place.def --out $(EARLY_DIR)

# SIGN-OFF
# The command judges the final layout, then our own scripts measure what it does not. Every part
# runs even when an earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv, which is then committed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_OUT  := $(BUILD)/signoff/$(TOP)
# The gating check simulates the routed netlist cell by cell, about 28 s of wall time per us of the
# workload, so sign-off runs its first 20 us (all three kinds of macro access). Empty runs it whole.
SIGNOFF_GATING_US ?= 20

# make signoff judges the current release, 1.4, which is ECO 2 on the base layout of release 1.3.
# make signoff-base judges the base layout on its own, as release 1.3 was signed off.
signoff: signoff-eco2

signoff-base: $(FLOW_DIR)/9_final.gds $(FLOW_DIR)/9_final.v
	rc=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory signoff-scripts || rc=1; \
	$(MAKE) --no-print-directory sim-clocks sim-reset CHECK_NETLIST=$(FLOW_DIR)/9_final.v || rc=1; \
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(FLOW_DIR)/9_final.v || rc=1; \
	$(MAKE) --no-print-directory sim-scan-exit SCAN_NETLIST=$(FLOW_DIR)/9_final.v || rc=1; \
	$(MAKE) --no-print-directory sim-gating GATING_NETLIST=$(FLOW_DIR)/9_final.v GATING_STOP_US=$(SIGNOFF_GATING_US) || rc=1; \
	python3 scripts/check_route.py $(FLOW_DIR)/9_final.log || rc=1; \
	exit $$rc

# MODEL
model:
	$(MAKE) -C model/murphi

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(EARLY_DIR) $(EQ_DIR)

# EQUIVALENCE AND OWN SIMULATION CHECKS
include tools/equivalence.mk
include tools/checks.mk
include tools/scan.mk
include mk/checks_signoff.mk
include mk/divided_clocks.mk
include mk/handoff.mk
include mk/eco2.mk
include tools/gating.mk
