# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working folder, so the job
# runs in the real build folder with its inputs one folder below. The synthesized netlist is the
# default; EQ_NETLIST=build/flow/4_place.v proves the placed one.
EQ_DIR     := $(BUILD)/equivalence
EQ_NETLIST ?= $(NETLIST)
EQ_RTL     ?= $(RTL_FILES)
EQ_INCLUDE ?= $(RTL_INCLUDE)
EQ_STAGES  ?= $(SYNTH_DIR)/stages
EQ_LIBS     = $(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))
space      := $(subst ,, )
comma      := ,

# Netlists of the layout have stitched chains that drive scan_out, which the RTL ties low. The port
# then comes off the reference and becomes an inner wire of a copy of the netlist, as the sign-off
# configuration's [[inserted]] describes.
EQ_SCAN    ?= $(if $(filter $(FLOW_DIR)/%,$(EQ_NETLIST)),stitched)

.PHONY: equivalence

equivalence: $(EQ_NETLIST)
	mkdir -p $(EQ_DIR)/in
	real=$$(realpath $(EQ_DIR)) && test -n "$$real" && \
	rm -rf "$$real"/in/* "$$real"/report.json "$$real"/eqcheck.log && \
	$(if $(EQ_SCAN),python3 scripts/strip_port.py $(EQ_NETLIST) "$$real"/in/netlist.v scan_out,cp $(EQ_NETLIST) "$$real"/in/netlist.v) && \
	cp -r $(EQ_STAGES) "$$real"/in/stages && \
	$(REFERENCE_CMD) --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) -I $(abspath $(EQ_INCLUDE)) \
	  $(if $(EQ_SCAN),--remove-port scan_out) \
	  -o "$$real"/in/reference.v --findings "$$real"/in/findings.txt $(abspath $(EQ_RTL)) && \
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  $(EQCHECK_JOB) > "$$real"/job.yaml && \
	cd "$$real" && $(EQCHECK_CMD) job.yaml
