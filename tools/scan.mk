# SCAN SHIFT SIMULATION
# The include may come ahead of the main targets, so the default goal is put back at the end.
SCAN_GOAL := $(.DEFAULT_GOAL)

SIM          ?= poppy
SCAN_DIR     ?= $(or $(BUILD),build)/scan
SCAN_FLOW    ?= $(or $(FLOW_DIR),$(or $(BUILD),build)/flow)
SCAN_NETLIST ?= $(SCAN_FLOW)/4_place.v
SCAN_CHAINS  ?= $(SCAN_FLOW)/scan_chains.txt
SCAN_TIMEOUT ?= 900
SCAN_THREADS ?= 4

# CELL MODELS
# The kit models only its RVT cells, so the LVT and SLVT models are RVT copies under their own
# suffix, without the shared primitives.
SCAN_KIT_VERILOG ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
SCAN_RVT_CELLS    = $(sort $(wildcard $(SCAN_KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))
SCAN_VT_CELLS     = $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
SCAN_MODELS       = $(sort $(wildcard rtl/models/*.v))

$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_RVT_CELLS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# SIMULATOR
# Cell timing is off (-nospecify), so the netlist shifts with zero delays and every flop starts
# unknown.
SCAN_SIM_FLAGS = -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(SCAN_THREADS)

.PHONY: sim-scan

sim-scan: $(SCAN_VT_CELLS)
	@test -n "$(SCAN_RVT_CELLS)" || { echo "no cell models in $(SCAN_KIT_VERILOG)"; echo "CHECK FAIL"; exit 1; }
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  test -s $$file || { echo "missing $$file (make place writes it)"; echo "CHECK FAIL"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_RVT_CELLS) $(SCAN_VT_CELLS) \
	  tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@log=$(SCAN_DIR)/scan_shift.log; rc=0; \
	echo "netlist $(SCAN_NETLIST), chains $(SCAN_CHAINS)"; \
	timeout $(SCAN_TIMEOUT) $(SIM) sim $(SCAN_SIM_FLAGS) -f $(SCAN_DIR)/files.f \
	  --top scan_shift_tb --seed 1 +chains=$(SCAN_CHAINS) > $$log 2>&1 || rc=$$?; \
	sed -n '/^Shift mode/,/^CHECK/{/^CHECK/!p;}' $$log; \
	if [ $$rc -eq 0 ] && grep -qx 'CHECK PASS' $$log; then echo "CHECK PASS"; \
	else grep -m 10 ': error\|^Error\|FATAL' $$log || true; echo "CHECK FAIL (exit $$rc, log $$log)"; exit 1; fi

# SCAN EXIT SIMULATION
# Four-state run. The shift and the macro fill give every scan flop and memory word a random value
# of the seed, while the few flops outside the chains start unknown, so an output that the resets
# leave unknown shows as X. A seed tests the commit hazard only if the scan leaves a commit pending
# on the ring side, so at least one seed must.
SCAN_EXIT_DIR     ?= $(or $(BUILD),build)/scan-exit
SCAN_EXIT_SEEDS   ?= 1 2 3 4 5
SCAN_EXIT_TIMEOUT ?= 600
SCAN_EXIT_ARGS    ?=
SCAN_EXIT_BENCH   ?= tests/scan/scan_exit_tb.sv
SCAN_EXIT_CELLS    = $(SCAN_EXIT_DIR)/cells/asap7_L.v $(SCAN_EXIT_DIR)/cells/asap7_SL.v

$(SCAN_EXIT_DIR)/cells/asap7_%.v: $(SCAN_RVT_CELLS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

.PHONY: sim-scan-exit

sim-scan-exit: $(SCAN_EXIT_CELLS)
	@test -n "$(SCAN_RVT_CELLS)" || { echo "no cell models in $(SCAN_KIT_VERILOG)"; echo "CHECK FAIL"; exit 1; }
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  test -s $$file || { echo "missing $$file (make place writes it)"; echo "CHECK FAIL"; exit 1; }; \
	done
	@# Probes of the active parameter set and a random fill of every macro, by netlist name
	@mkdir -p $(SCAN_EXIT_DIR)
	@awk 'match($$0, /^ *[A-Za-z0-9_]+ +\\u_reg_bridge\.active_pps\[[0-9]+\]\$$[^ ]*/) { \
	       name = substr($$0, RSTART, RLENGTH); sub(/^ *[A-Za-z0-9_]+ +/, "", name); \
	       bit = name; sub(/^[^[]*\[/, "", bit); sub(/\].*/, "", bit) } \
	     name != "" && /\.QN\(/ { printf "assign active_pps[%s] = !dut.%s .QN;\n", bit, name; name = ""; probes++ } \
	     name != "" && /\.Q\(/ { printf "assign active_pps[%s] = dut.%s .Q;\n", bit, name; name = ""; probes++ } \
	     match($$0, /^ *fake(ram7_2048x39|regfile_128x64) +\\[^ ]+/) { \
	       macro = substr($$0, RSTART, RLENGTH); sub(/^ *[A-Za-z0-9_]+ +/, "", macro); \
	       words = ($$1 ~ /2048/) ? 2048 : 128; macros++; \
	       fill = fill sprintf("    for (int a = 0; a < %d; a++) dut.%s .mem[a] = {$$urandom, $$urandom};\n", words, macro) } \
	     END { printf "`define ACTIVE_PPS_PROBES %d\n`define MEMORY_FILLS %d\n", probes, macros; \
	           printf "task automatic fill_memories();\n%sendtask\n", fill }' \
	  $(SCAN_NETLIST) > $(SCAN_EXIT_DIR)/netlist_probes.svh
	@printf '%s\n' $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_RVT_CELLS) $(SCAN_EXIT_CELLS) \
	  $(SCAN_EXIT_BENCH) > $(SCAN_EXIT_DIR)/files.f
	@echo "netlist $(SCAN_NETLIST), chains $(SCAN_CHAINS)"; \
	failed=0; pending=0; \
	printf '%-5s %-14s %-8s %-7s %-9s %-8s %-8s %s\n' seed order "ring ns" "rst cyc" "left r/b" acks commits result; \
	for seed in $(SCAN_EXIT_SEEDS); do \
	  log=$(SCAN_EXIT_DIR)/seed_$$seed.log; rc=0; \
	  timeout $(SCAN_EXIT_TIMEOUT) $(SIM) sim $(SCAN_SIM_FLAGS) -I rtl -I tests/clocks -I $(SCAN_EXIT_DIR) +define+NETLIST \
	    -f $(SCAN_EXIT_DIR)/files.f --top scan_exit_tb --seed $$seed \
	    +seed=$$seed +chains=$(SCAN_CHAINS) $(SCAN_EXIT_ARGS) > $$log 2>&1 || rc=$$?; \
	  row=$$(sed -n 's/^ROW //p' $$log); \
	  if [ $$rc -eq 0 ] && grep -qx 'CHECK PASS' $$log && [ -n "$$row" ]; then :; else failed=1; fi; \
	  printf '%-5s %s\n' $$seed "$${row:-- (exit $$rc, no result)}"; \
	  grep -m 6 '^FAIL\|: error\|^Error\|FATAL' $$log | sed 's/^/    /' || true; \
	  grep -qx 'LEFT_PENDING 1' $$log && pending=1; \
	done; \
	echo "left r/b is the ring side's commit_request and commit_busy after scan, acks counts bridge acknowledges before its reset"; \
	if [ $$pending -eq 0 ]; then echo "no seed left a commit pending on the ring side"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "CHECK PASS"; \
	else echo "CHECK FAIL (logs in $(SCAN_EXIT_DIR))"; exit 1; fi

.DEFAULT_GOAL := $(SCAN_GOAL)
