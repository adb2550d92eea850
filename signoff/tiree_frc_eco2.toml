include = ["signoff/tiree_frc.limits.toml", "signoff/tiree_frc.power.toml"]
name = "tiree_frc_eco2"
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/tiree_frc.v"
def = "build/eco2/flow/9_final.def"
gds = "build/eco2/flow/9_final.gds"

# METAL-ONLY CHANGE
# Release 1.4 rewires spare cells of release 1.3 in the metal layers alone, so its cells, their
# places, the clock tree and the pins are release 1.3's.
[frozen]
start = "build/flow/9_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 2 changes wires and vias on M1 to M7 and the pins of spare cells only; the base masks of release 1.3 are fixed"

# No cell is added, removed, resized or moved. The nets rerouted are those whose pins the mapping
# changes: 22 new nets and 25 nets of the base (specification, ECO 2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 47

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# PORT BUDGETS OUTSIDE THE LOCKED LIST

# rst_n leaves a chip register beside the tile and gets the ingress ring's share of the cycle.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.272]

# In shift mode every port is timed against scan_clk with half its period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Each port is driven by a neighbour's or the chip's BUFx4f and loaded by a neighbour's input and a short wire.
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# CLOCK-DOMAIN CROSSINGS
# ring_clk and clk_fast come from different sources and keep no fixed phase. Every crossing between
# them passes the register bridge's four-phase handshakes (specification, Clocks).

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.commit_request", "u_reg_ring.inject_request", "u_reg_ring.status_acknowledge"]
to = ["u_reg_bridge.u_commit_request_sync.meta", "u_reg_bridge.u_inject_request_sync.meta", "u_reg_bridge.u_status_ack_sync.meta"]
gated_by = ["u_clock_reset.rst_half"]
reason = "four-phase handshake levels from the ring side, each taken by a two-flop synchronizer on clk_half that rst_half clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.commit_acknowledge", "u_reg_bridge.inject_acknowledge", "u_reg_bridge.status_request"]
to = ["u_reg_ring.u_commit_ack_sync.meta", "u_reg_ring.u_inject_ack_sync.meta", "u_reg_ring.u_status_request_sync.meta"]
reason = "four-phase handshake levels from the functional side, each taken by a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.rst_fast"]
to = ["u_reg_ring.u_functional_reset_sync.meta"]
reason = "the functional side's reset level, which holds the status handshake idle on the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.commit_pps"]
to = ["u_reg_bridge.active_pps", "u_reg_bridge.commit_rejected"]
reason = "the staged parameter set is held while the commit request is up, and taken on the synchronized request's rising edge"

# display_hold is sent with the parameter set. The spare flops keep their names in the layout:
# spare_18_sdfh_14 holds the sent bit and spare_34_sdfh_14 the active one.
[[crossing]]
scheme = "qualified"
from = ["spare_18_sdfh_14"]
to = ["spare_34_sdfh_14"]
reason = "the sent display_hold is held while the commit request is up, and taken on the synchronized request's rising edge by every commit, accepted or refused"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.inject_bit0", "u_reg_ring.inject_bit1", "u_reg_ring.inject_double"]
to = ["u_reg_bridge.inject_bit0", "u_reg_bridge.inject_bit1", "u_reg_bridge.inject_double"]
reason = "the injection bits are held while the injection request is up, and taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.status_data"]
to = ["u_reg_ring.status_shadow", "u_reg_ring.underrun_seen", "u_reg_ring.uncorrectable_seen"]
reason = "the status snapshot is held while the status request is up, and copied, or compared with the previous copy for the event flags, once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.commit_rejected"]
to = ["u_reg_ring.commit_rejected_flag"]
reason = "the verdict is held with the commit acknowledge, and taken on the synchronized acknowledge"

# ring_rst_n is asynchronous; both of its edges pass a two-flop synchronizer on ring_clk. In shift
# mode the synchronizer is not on a chain and the pin is held by the test program.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset_sync.meta"]
modes = ["func"]
reason = "register ring reset, synchronized on both edges (specification, Resets)"

# tile_column is a strap that the chip ties per tile; it never changes while the clocks run.
[[crossing]]
scheme = "static"
from = ["tile_column"]
reason = "tile strap, static after power-up (specification, Ports)"

# DECODER WAITS
# heavy waits inside a line from a legal stream, late holds this column's chunks back past
# LAST_COLUMN's, which the interface forbids, to reach the waits that no legal sequence does.
[[extra_bench]]
top = "decoder_wait_tb"
files = ["tests/decoder/decoder_wait_tb.sv"]
plusargs = ["+test=heavy", "+test=late"]

# completion wait for this column's last chunk sent after LAST_COLUMN's (outside the interface), row fetch
# latency against panel phase, and writes of buffer B landing in the cycle after its reads while it is shown
[[extra_bench]]
top = "control_timing_tb"
files = ["tests/control/control_timing_tb.sv"]
plusargs = ["+test=completion", "+test=fetch", "+test=collision"]

# a case whose Co and Cg reconstruction falls below 0 and is clamped, in each of the three lanes,
# checked pixel by pixel against the model
[[extra_bench]]
top = "decoder_case_tb"
files = ["tests/decoder/decoder_case_tb.sv"]
plusargs = ["+case=chroma_floor"]
