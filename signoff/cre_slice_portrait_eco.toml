include = ["signoff/cre_slice.limits.toml", "signoff/power_$activity.toml"]
design = "build/portrait/designs/cre_slice_portrait_eco.json"

[files]
synth = "build/cre_slice_portrait/synth/cre_slice_portrait.v"
def = "build/cre_slice_portrait/$layout/cre_slice_portrait.def"
gds = "build/cre_slice_portrait/$layout/cre_slice_portrait.gds"

# Only sizes, buffers and moves: ports, pins, outline, logic and clock tree stay as routed in the base
[frozen]
start = "build/cre_slice_portrait/final/cre_slice_portrait.def"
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
sdc = ["constraints/cre_slice_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_slice_eco.sdc"]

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
figure = "period_ns"               # 1.15 GHz
max = 0.8696

# Activity for power: "workload", or "idle" with -D activity=idle.
# Layout: "eco", or "final" with -D layout=final to time the base at 1.15 GHz.
[vars]
activity = "workload"
layout = "eco"
