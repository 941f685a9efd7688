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


# Activity for power: "workload", or "idle" with -D activity=idle for the idle-power target
[vars]
activity = "workload"
