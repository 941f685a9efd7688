patience = 3                      # the top is large: every tool gets three times its time-out
include = ["signoff/cre_top.limits.toml", "signoff/power_$activity.toml", "signoff/cre_top_portrait_eco_frozen_$frozen.toml"]
design = "build/portrait/designs/cre_top_portrait_eco.json"

[files]
synth = "build/cre_top_portrait/synth/cre_top_portrait.v"
def = "build/cre_top_portrait/$layout/cre_top_portrait.def"
gds = "build/cre_top_portrait/$layout/cre_top_portrait.gds"

# The layout uses a copy of the abstract with the supply bars cut back from the pins
[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/fakeram7_128x64.lef"
model = ["macros/fakeram7_128x64.v"]

# The layout uses a copy of the abstract with the supply bars cut back from the pins
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.v"]

# The slice after its own ECO round, signed off at its level
[[macro]]
name = "cre_slice_portrait"
lef = "build/cre_slice_portrait/eco/views/cre_slice_portrait.lef"
gds = "build/cre_slice_portrait/eco/cre_slice_portrait.gds"
lib = { slow = "build/cre_slice_portrait/eco/views/cre_slice_portrait_ss.lib", typical = "build/cre_slice_portrait/eco/views/cre_slice_portrait_tt.lib", fast = "build/cre_slice_portrait/eco/views/cre_slice_portrait_ff.lib" }
report = "build/signoff/cre_slice_portrait_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/cre_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top_eco.sdc"]

# Scan data runs on the west edge to the far slices, so the pins keep 80%
# of the chain's clock for the wire and the first flop.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in layout"


# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.completed_gray", "u_cdc.read_gray", "u_cdc.write_gray"]
reason = "Gray-coded FIFO pointers and completion count, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.storage"]
reason = "FIFO words written on hclk and read on clk only after the synchronized Gray write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_sync_core_reset.first_stage", "u_cdc.u_sync_core_reset.sync_rst_n", "u_core_reset_sync.first_stage", "u_core_reset_sync.sync_rst_n"]
reason = "the core reset pin is asynchronous and reaches one reset synchronizer on each clock, asserted at once and released through two flops; core_ready on hclk is taken from the hclk one"

[[crossing]]
scheme = "reset"
from = ["u_cdc.hreset_registered_n"]
reason = "the hclk register copy of hresetn resets the core's own reset synchronizer"

# The registers are word-aligned and take NONSEQ and SEQ alike
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]"]
reason = "registers are decoded on ahb_addr[11:2], and a transfer is taken on ahb_trans[1] alone"

[[goal]]
figure = "period_ns"               # 1.15 GHz
max = 0.8696

# The limits' 95 staged beats a 100 cycles, as a rate at the new period: 95 / (100 x 0.8696 ns)
[[goal]]
figure = "staged_beats_per_ns"
value = "bench_staged_beats_per_100_cycles / (100 * period_ns)"
min = 1.092

# Activity for power: "workload", or "idle" with -D activity=idle.
# Layout: "eco", or "final" with -D layout=final to time the base at 1.15 GHz.
# Frozen start: "layout", or "netlist" with -D frozen=netlist for a round that
# leaves the DEF byte for byte as the base's.
[vars]
activity = "workload"
layout = "eco"
frozen = "layout"
