# SIMULATION CHECKS
# The include may come ahead of the main targets, so the default goal is put back at the end.
CHECK_GOAL := $(.DEFAULT_GOAL)

SIM           ?= poppy
CHECK_DIR     ?= build/checks
CHECK_TOP     ?= tiree_frc
CHECK_EXTRA   ?=

# A synthesized or routed netlist in place of the RTL
CHECK_NETLIST ?=
CHECK_SEEDS   ?= 1 2 3 4 5
CHECK_TIMEOUT ?= 900

# clk_fast edge of the first divided rise after the rst_n release, as in the RTL
CHECK_FIRST_EDGE ?= 2

CHECK_MODE     = $(if $(CHECK_NETLIST),netlist,rtl)
CHECK_RUN      = $(CHECK_DIR)/$(CHECK_MODE)
CHECK_RTL      = $(or $(RTL_FILES),$(sort $(wildcard rtl/*.v rtl/*.sv)))
CHECK_INCLUDE  = $(or $(RTL_INCLUDE),rtl)
CHECK_MODELS   = $(sort $(wildcard rtl/models/*.v))

# CELL MODELS
# The kit has behavioural models for its RVT cells only. LVT and SLVT cells
# have the same functions, so their models are RVT copies under their own
# suffix, without the shared primitives.
CHECK_KIT_VERILOG ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
CHECK_RVT_CELLS    = $(sort $(wildcard $(CHECK_KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))
CHECK_VT_CELLS     = $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v

$(CHECK_DIR)/cells/asap7_%.v: $(CHECK_RVT_CELLS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# The copies come after the RVT models, which define the primitives.
CHECK_SOURCES = $(if $(CHECK_NETLIST),$(CHECK_NETLIST),$(CHECK_RTL)) $(CHECK_MODELS) $(CHECK_EXTRA) \
                $(CHECK_RVT_CELLS) $(if $(CHECK_NETLIST),$(CHECK_VT_CELLS))

# SIMULATOR
# Cell timing is off (-nospecify), so a netlist runs with zero delays like the RTL.
CHECK_SIM_FLAGS = -nospecify --timescale 1ns/1ps -I $(CHECK_INCLUDE) -I tests/clocks \
                  --threads 1 --build-threads 2 $(if $(CHECK_NETLIST),+define+NETLIST)

.PHONY: sim-clocks sim-reset

# Each seed starts the design from its own random state, in two states.
sim-clocks: $(if $(CHECK_NETLIST),$(CHECK_VT_CELLS))
	@test -n "$(CHECK_RVT_CELLS)" || { echo "no cell models in $(CHECK_KIT_VERILOG)"; exit 1; }
	@mkdir -p $(CHECK_RUN)/clocks
	@printf '%s\n' $(CHECK_SOURCES) tests/clocks/divided_clocks_tb.sv > $(CHECK_RUN)/clocks/files.f
	@failed=0; edges=""; \
	printf '%-6s %-12s %-14s %s\n' seed "first edge" "release edge" result; \
	for seed in $(CHECK_SEEDS); do \
	  log=$(CHECK_RUN)/clocks/seed_$$seed.log; rc=0; \
	  timeout $(CHECK_TIMEOUT) $(SIM) sim $(CHECK_SIM_FLAGS) -f $(CHECK_RUN)/clocks/files.f \
	    --top divided_clocks_tb --seed $$seed --two-state=random:$$seed --two-state-module $(CHECK_TOP) \
	    +seed=$$seed +first_edge=$(CHECK_FIRST_EDGE) > $$log 2>&1 || rc=$$?; \
	  first=$$(awk '/^FIRST_EDGE/ {print $$2}' $$log); \
	  release=$$(awk '/^RELEASE_EDGE/ {print $$2}' $$log); \
	  if [ $$rc -eq 0 ] && grep -qx 'CHECK PASS' $$log; then result=pass; else result="FAIL (exit $$rc)"; failed=1; fi; \
	  printf '%-6s %-12s %-14s %s\n' $$seed "$${first:--}" "$${release:--}" "$$result"; \
	  grep -m 4 '^FAIL\|: error' $$log | sed 's/^/    /' || true; \
	  edges="$$edges $${first:--}"; \
	done; \
	if [ $$(printf '%s\n' $$edges | sort -u | wc -l) -ne 1 ]; then echo "first divided edge differs between seeds"; failed=1; fi; \
	first_log=$(CHECK_RUN)/clocks/seed_$(firstword $(CHECK_SEEDS)).log; \
	sed -n '/^Edges are/,/^FIRST_EDGE/{/^FIRST_EDGE/!p;}' $$first_log; \
	if [ $$failed -eq 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL (logs in $(CHECK_RUN)/clocks)"; exit 1; fi

# Four-state run: everything starts unknown.
sim-reset: $(if $(CHECK_NETLIST),$(CHECK_VT_CELLS))
	@test -n "$(CHECK_RVT_CELLS)" || { echo "no cell models in $(CHECK_KIT_VERILOG)"; exit 1; }
	@mkdir -p $(CHECK_RUN)/reset
	@printf '%s\n' $(CHECK_SOURCES) tests/clocks/reset_states_tb.sv > $(CHECK_RUN)/reset/files.f
	@log=$(CHECK_RUN)/reset/reset.log; rc=0; \
	timeout $(CHECK_TIMEOUT) $(SIM) sim $(CHECK_SIM_FLAGS) -f $(CHECK_RUN)/reset/files.f \
	  --top reset_states_tb --seed 1 > $$log 2>&1 || rc=$$?; \
	sed -n '/^Resets:/,$$p' $$log | grep -v '^CHECK\|^FAIL\|^FATAL\|^  *Time:' || true; \
	grep -m 20 '^FAIL\|: error' $$log || true; \
	if [ $$rc -eq 0 ] && grep -qx 'CHECK PASS' $$log; then echo "CHECK PASS"; \
	else echo "CHECK FAIL (exit $$rc, log $$log)"; exit 1; fi

# DIVIDED CLOCK TRACE
# The divided-clock bench on the routed netlist for every seed, in two states from a random start,
# with cell timing off. The first seed also writes its waveform. scripts/divided_edges.py lists
# the divided rises and fails when a rise is off its grid or an offset differs between seeds.
TRACE_NETLIST ?= $(or $(FLOW_DIR),build/flow)/9_final.v
TRACE_DIR     ?= $(CHECK_DIR)/trace
TRACE_SEEDS   ?= $(CHECK_SEEDS)
TRACE_VCD      = $(TRACE_DIR)/divided_clocks.vcd
TRACE_EXCERPT  = $(TRACE_DIR)/divided_clocks.txt
TRACE_FLAGS    = -nospecify --timescale 1ns/1ps -I $(CHECK_INCLUDE) -I tests/clocks \
                 --threads 1 --build-threads 2 +define+NETLIST

.PHONY: sim-clocks-trace

sim-clocks-trace: $(CHECK_VT_CELLS)
	@test -n "$(CHECK_RVT_CELLS)" || { echo "no cell models in $(CHECK_KIT_VERILOG)"; echo "CHECK FAIL"; exit 1; }
	@test -s $(TRACE_NETLIST) || { echo "missing $(TRACE_NETLIST) (make final writes it)"; echo "CHECK FAIL"; exit 1; }
	@mkdir -p $(TRACE_DIR)
	@rm -f $(TRACE_DIR)/seed_*.log $(TRACE_VCD) $(TRACE_EXCERPT)
	@printf '%s\n' $(TRACE_NETLIST) $(CHECK_MODELS) $(CHECK_RVT_CELLS) $(CHECK_VT_CELLS) \
	  tests/clocks/divided_clocks_tb.sv > $(TRACE_DIR)/files.f
	@failed=0; \
	for seed in $(TRACE_SEEDS); do \
	  log=$(TRACE_DIR)/seed_$$seed.log; rc=0; trace=""; \
	  if [ $$seed = $(firstword $(TRACE_SEEDS)) ]; then trace=+trace=$(TRACE_VCD); fi; \
	  timeout $(CHECK_TIMEOUT) $(SIM) sim $(TRACE_FLAGS) -f $(TRACE_DIR)/files.f \
	    --top divided_clocks_tb --seed $$seed --two-state=random:$$seed --two-state-module $(CHECK_TOP) \
	    +seed=$$seed +first_edge=$(CHECK_FIRST_EDGE) $$trace > $$log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 0 ] || ! grep -qx 'CHECK PASS' $$log; then \
	    echo "seed $$seed: bench failed (exit $$rc, log $$log)"; failed=1; \
	    grep -m 4 '^FAIL\|: error' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	python3 scripts/divided_edges.py --first-edge $(CHECK_FIRST_EDGE) --netlist $(TRACE_NETLIST) \
	  --trace $(TRACE_VCD) --out $(TRACE_EXCERPT) $(foreach seed,$(TRACE_SEEDS),$(TRACE_DIR)/seed_$(seed).log) \
	  > $(TRACE_DIR)/edges.log || failed=1; \
	cat $(TRACE_DIR)/edges.log; \
	if [ $$failed -ne 0 ]; then echo "sim-clocks-trace: CHECK FAIL (logs in $(TRACE_DIR))"; exit 1; fi

.DEFAULT_GOAL := $(CHECK_GOAL)
