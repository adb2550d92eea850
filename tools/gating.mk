# MACRO CLOCK GATING
# The include may come ahead of the main targets, so the default goal is put back at the end.
GATING_GOAL := $(.DEFAULT_GOAL)

SIM            ?= poppy
GATING_NETLIST ?= $(or $(FLOW_DIR),build/flow)/9_final.v
GATING_DIR     ?= build/gating
GATING_TEST    ?= workload
GATING_SEED    ?= 1
GATING_TIMEOUT ?= 14400

# Empty runs the whole workload. N ends the run after N us of it.
GATING_STOP_US ?=

GATING_BENCH   ?= tb/tiree_frc_tb.sv
GATING_PROBE   := tests/clocks/macro_gating.sv
GATING_MODELS   = $(sort $(wildcard rtl/models/*.v))

# CELL MODELS
# The kit models only its RVT cells, so the LVT and SLVT models are RVT copies under their own
# suffix, without the shared primitives.
GATING_KIT_VERILOG ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
GATING_RVT_CELLS    = $(sort $(wildcard $(GATING_KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))
GATING_VT_CELLS     = $(GATING_DIR)/cells/asap7_L.v $(GATING_DIR)/cells/asap7_SL.v

$(GATING_DIR)/cells/asap7_%.v: $(GATING_RVT_CELLS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# SIMULATOR
# The netlist runs in two states from a random start of the seed, with cell timing off. In four
# states its data registers without reset stay unknown and the bench stops on unknown pixels.
GATING_SIM_FLAGS = -nospecify --timescale 1ns/1ps --threads 1 --build-threads 2 +define+NETLIST \
                   --two-state=random:$(GATING_SEED) --two-state-module $(or $(TOP),tiree_frc)

# $(call gating_run,NETLIST,RUN FOLDER,STOP US): runs the bench with the probe and leaves
# run.log and result (pass or fail) in the run folder.
define gating_run
	@test -n "$(GATING_RVT_CELLS)" || { echo "no cell models in $(GATING_KIT_VERILOG)"; echo "CHECK FAIL"; exit 1; }
	@test -s $(1) || { echo "missing $(1) (make final writes it)"; echo "CHECK FAIL"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' $(1) $(GATING_MODELS) $(GATING_RVT_CELLS) $(GATING_VT_CELLS) \
	  $(GATING_BENCH) $(GATING_PROBE) > $(2)/files.f
	@log=$(2)/run.log; rc=0; start=$$(date +%s); \
	echo "netlist $(1), +test=$(GATING_TEST), seed $(GATING_SEED)$(if $(3), stop at $(3) us)"; \
	timeout $(GATING_TIMEOUT) $(SIM) sim $(GATING_SIM_FLAGS) -f $(2)/files.f \
	  --top tiree_frc_tb --top macro_gating_probe --seed $(GATING_SEED) \
	  +test=$(GATING_TEST) $(if $(3),+gating_stop_us=$(3)) > $$log 2>&1 || rc=$$?; \
	sed -n '/^Macro clock pins/,$$p' $$log | grep -v '^CHECK\|^BROKEN\|^FAIL' || true; \
	grep -m 20 '^FAIL\|^BROKEN\|: error\|^Error\|FATAL' $$log || true; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$rc -ne 0 ]; then echo "simulator exit $$rc"; fi; \
	if grep -qx 'BENCH PASS' $$log; then ended=1; \
	elif [ -n "$(3)" ] && grep -q '^GATING_STOP' $$log; then ended=1; \
	else ended=0; grep -m 1 '^BENCH FAIL' $$log || echo "the workload did not end"; fi; \
	if [ $$rc -eq 0 ] && [ $$ended -eq 1 ] && grep -qx 'CHECK PASS' $$log; then echo pass > $(2)/result; \
	else echo fail > $(2)/result; fi
endef

.PHONY: sim-gating sim-gating-open

sim-gating: $(GATING_VT_CELLS)
	$(call gating_run,$(GATING_NETLIST),$(GATING_DIR)/run,$(GATING_STOP_US))
	@if [ "$$(cat $(GATING_DIR)/run/result)" = pass ]; then echo "CHECK PASS"; \
	else echo "CHECK FAIL (log $(GATING_DIR)/run/run.log)"; exit 1; fi

# BROKEN GATES
# Each copy of the netlist ties the enable of one gate, and the check must fail on it and name
# that pin: held open (1'b1) on a frame store macro and on a register file port, held shut (1'b0)
# on a frame store macro. A gate held open changes no output, so the bench still passes there.
# Both faults show within the first microseconds after reset, so the copies run a short stretch.
GATING_OPEN_STOP_US ?= 20
GATING_MUTANTS ?= \
  u_frame_store.g_buffer[0].g_slice[3].u_sram.u_clock_gate.u_cell:1:frame_0.3 \
  u_line_buffer.u_read_gate.u_cell:1:line_read \
  u_frame_store.g_buffer[0].g_slice[5].u_sram.u_clock_gate.u_cell:0:frame_0.5

# $(call gating_tie,NETLIST,GATE INSTANCE,VALUE,COPY): writes the copy with the gate's ENA tied to
# 1'bVALUE, and fails unless exactly one connection was replaced.
define gating_tie
	awk -v gate='\\$(2)' -v value="1'b$(3)" ' \
	  index($$0, gate " ") && $$0 ~ /^ *ICG/ { inside = 1 } \
	  inside && sub(/\.ENA\([^)]*\)/, ".ENA(" value ")") { tied++ } \
	  inside && /\);/ { inside = 0 } \
	  { print } \
	  END { if (tied != 1) { print "tied " tied " enables of " gate > "/dev/stderr"; exit 1 } }' \
	  $(1) > $(4)
endef

sim-gating-open: $(GATING_VT_CELLS)
	@test -s $(GATING_NETLIST) || { echo "missing $(GATING_NETLIST)"; echo "CHECK FAIL"; exit 1; }
	@failed=0; \
	for mutant in $(GATING_MUTANTS); do \
	  gate=$${mutant%%:*}; rest=$${mutant#*:}; value=$${rest%%:*}; pin=$${rest#*:}; pin=$${pin//_/ }; \
	  run=$(GATING_DIR)/open_$${rest//[:.]/_}; mkdir -p $$run; \
	  echo "== $$gate ENA tied to 1'b$$value, pin $$pin"; \
	  $(MAKE) --no-print-directory gating-mutant GATING_MUTANT_GATE="$$gate" GATING_MUTANT_VALUE=$$value \
	    GATING_MUTANT_RUN=$$run || { echo "no copy or no run for $$gate"; failed=1; continue; }; \
	  broken=$$(sed -n 's/^BROKEN \([^:]*\):.*/\1/p' $$run/run.log | sort -u | paste -sd,); \
	  if [ "$$(cat $$run/result)" = fail ] && [ "$$broken" = "$$pin" ]; then \
	    echo "caught: the check fails on pin $$pin alone"; \
	  else echo "MISSED: result $$(cat $$run/result), broken pins '$$broken', expected '$$pin'"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

.PHONY: gating-mutant
gating-mutant: $(GATING_VT_CELLS)
	@mkdir -p $(GATING_MUTANT_RUN)
	@$(call gating_tie,$(GATING_NETLIST),$(GATING_MUTANT_GATE),$(GATING_MUTANT_VALUE),$(GATING_MUTANT_RUN)/netlist.v)
	$(call gating_run,$(GATING_MUTANT_RUN)/netlist.v,$(GATING_MUTANT_RUN),$(GATING_OPEN_STOP_US))

# UNKNOWN ENABLE
# The four-state reset check on a copy with one gate's ENA tied to 1'bx must fail on the macro
# clocks.
GATING_UNKNOWN_GATE ?= u_frame_store.g_buffer[1].g_slice[2].u_sram.u_clock_gate.u_cell

.PHONY: sim-gating-unknown
sim-gating-unknown:
	@test -s $(GATING_NETLIST) || { echo "missing $(GATING_NETLIST)"; echo "CHECK FAIL"; exit 1; }
	@mkdir -p $(GATING_DIR)/unknown
	@$(call gating_tie,$(GATING_NETLIST),$(GATING_UNKNOWN_GATE),x,$(GATING_DIR)/unknown/netlist.v)
	@echo "== $(GATING_UNKNOWN_GATE) ENA tied to 1'bx"; rc=0; \
	$(MAKE) --no-print-directory sim-reset CHECK_NETLIST=$(GATING_DIR)/unknown/netlist.v \
	  CHECK_DIR=$(GATING_DIR)/unknown/checks > $(GATING_DIR)/unknown/sim_reset.out 2>&1 || rc=$$?; \
	grep '^macro clocks\|^CHECK' $(GATING_DIR)/unknown/sim_reset.out || true; \
	if [ $$rc -ne 0 ] && grep -q '^macro clocks .* FAIL$$' $(GATING_DIR)/unknown/sim_reset.out; then \
	  echo "caught: the reset check fails on the macro clocks"; echo "CHECK PASS"; \
	else echo "MISSED: the reset check did not fail on the macro clocks (exit $$rc)"; echo "CHECK FAIL"; exit 1; fi

.DEFAULT_GOAL := $(GATING_GOAL)
