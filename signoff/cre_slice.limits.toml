# Collective copy and reduction engine, slice partition (one layout, placed four times).
# Figures from the specification's requirements 4 and 5. Times in ns.
kind = "block"
kit = "asap7"
cells = 50000                      # twice the slice estimate of 25,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget; the top level holds the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                      # every target is stated at SS, 0.63 V, 100 C
macro_mw.fakeregfile_128x64 = 1.2

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.10 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 76.57 x 76.95 um, sized for 54% utilization
max = 5900
