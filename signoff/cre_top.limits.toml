# Collective copy and reduction engine, top level (south strip and the four slice placements).
# Figures from the specification's requirements 4 and 5. Times in ns.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget; the slice level holds the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"                      # every target is stated at SS, 0.63 V, 100 C
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

[timing]
max_delay_ns = 0.909               # crossings and asynchronous inputs, within one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.10 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                    # 500 MHz fabric clock, asynchronous to clk
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rtn_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "wr_*"
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = "prx_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "hresetn"                   # the AHB-Lite reset, released on hclk and used synchronously there
modes = ["func", "shift"]
input_pct = [0, 45]

[[goal]]
figure = "bench_staged_beats_per_100_cycles"   # FIGURE staged_beats_per_100_cycles, from the workload run
min = 95

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 377.73 x 126.63 um (3:1), four slices over the strip
max = 47900
