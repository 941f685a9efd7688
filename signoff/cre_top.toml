patience = 3                      # the top is large: every tool gets three times its time-out
include = ["signoff/cre_top.limits.toml", "signoff/power_$activity.toml"]
design = "design.json"

[files]
synth = "build/cre_top/synth/cre_top.v"
def = "build/cre_top/final/cre_top.def"
gds = "build/cre_top/final/cre_top.gds"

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

[[macro]]
name = "cre_slice"
lef = "build/cre_slice/views/cre_slice.lef"
gds = "build/cre_slice/final/cre_slice.gds"
lib = { slow = "build/cre_slice/views/cre_slice_ss.lib", typical = "build/cre_slice/views/cre_slice_tt.lib", fast = "build/cre_slice/views/cre_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top.sdc"]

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

# Activity for power: "workload", or "idle" with -D activity=idle for the idle-power target
[vars]
activity = "workload"
