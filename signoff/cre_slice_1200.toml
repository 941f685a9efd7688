include = ["signoff/cre_slice.limits.toml", "signoff/power_$activity.toml"]
design = "designs/cre_slice_1200.json"

[files]
synth = "build/cre_slice/synth/cre_slice.v"
def = "build/cre_slice/$layout/cre_slice.def"
gds = "build/cre_slice/$layout/cre_slice.gds"

# Only sizes, buffers and moves, in this round and the 1.15 GHz one together:
# ports, pins, outline, logic and clock tree stay as routed in the base
[frozen]
start = "build/cre_slice/$start/cre_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# The layout uses a copy of the abstract with the supply bars cut back from the pins
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.v"]

# The bench runs the whole engine, so the top's SRAM model is needed here too
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cre_slice_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_slice_1200.sdc"]

# Slice ports face registers in the strip right below, so both sides of a
# boundary wire share the period: 60% outside, the rest for the pin register.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in layout"

[[goal]]
figure = "period_ns"               # 1.20 GHz
max = 0.8334

# Activity for power: "workload", or "idle" with -D activity=idle.
# Layout: "eco_1200", or "eco" with -D layout=eco to time the 1.15 GHz
# revision at 1.20 GHz.
# Frozen start: "final", the base, or "eco" with -D start=eco for the
# counts of this round alone against the 1.15 GHz revision.
[vars]
activity = "workload"
layout = "eco_1200"
start = "final"
