# DIVIDED CLOCK RESULTS
# The excerpt and the waveform picture are committed. Both are copied or drawn only once the
# trace check has passed, so a failing run leaves the committed pair as it was.
DIVIDED_EXCERPT := doc/results/divided_clocks.txt
DIVIDED_PICTURE := doc/images/divided_clocks.svg

.PHONY: divided-clocks

divided-clocks: $(TRACE_NETLIST) sim-clocks-trace
	@mkdir -p $(dir $(DIVIDED_EXCERPT)) $(dir $(DIVIDED_PICTURE))
	cp $(TRACE_EXCERPT) $(DIVIDED_EXCERPT)
	python3 scripts/draw_divided_clocks.py $(TRACE_VCD) --netlist $(TRACE_NETLIST) \
	  --seed $(firstword $(TRACE_SEEDS)) --out $(DIVIDED_PICTURE)
