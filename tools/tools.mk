# SYNTHESIS
SYNTH         ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_CMD      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(SYNTH) --version

# PLACE AND ROUTE
PNR           ?= laypnr
PNR_THREADS   ?= 8
PNR_CMD        = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION    = $(PNR) -version

# Sharper leaf edges (an aim of 28 ps against 37.5) take about 10 ps more off the divided clocks.
CTS_TOOL_ARGS ?= -load_ratio 0.45
# On the routed design, hold repair pads only the ends that miss, and keeps nothing in hand at the
# others.
ECO_HOLD_ARGS ?= -hold_missed_only

# SIMULATION
SIM           ?= poppy
SIM_VERSION    = $(SIM) --version

# EQUIVALENCE
EQCHECK       ?= eqcheck
EQCHECK_JOB   := tools/eqcheck/job.yaml
EQCHECK_WALL  ?= 3600
EQ_THREADS    ?= 8
EQCHECK_THREADS = $(EQ_THREADS)
EQCHECK_CMD    = $(EQCHECK) --config
EQUIV_VERSION  = $(EQCHECK) --version
REFERENCE_CMD  = $(SYNTH) ref --threads $(SYNTH_THREADS)

# Every tool above must be on the path; a missing one fails the run.
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK) $(VIEWER); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
