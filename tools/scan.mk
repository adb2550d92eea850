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

.DEFAULT_GOAL := $(SCAN_GOAL)
