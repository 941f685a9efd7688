# Yangqin-CRE

Yangqin-CRE is a collective copy and reduction engine for the scale-up endpoint of an AI training accelerator. It takes 128-bit descriptors over AHB-Lite, reads operands from local memory through a credit-based fabric port, takes operands pushed by a peer engine, adds them in FP32, FP16 or BF16 (or copies one), and writes one 64 B result beat per cycle to local or peer memory. Four identical slices, each a hardened partition with four staging SRAMs and four adder lanes, stand in a row above a control strip along the south edge. The block is built in ASAP7 for 1.10 GHz, with a later ECO revision planned at 1.15 GHz.

![placed top: four slices above the strip](runs/pictures/cre_top_placed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_model.rst](doc/protocol_model.rst). Every run that decided something has a record in [runs/](runs/index.rst).

## Status

The slice (`cre_slice`) is signed off: `signoff run signoff/cre_slice.toml` gave SIGNOFF PASS on its routed layout (record: [runs/slice_signoff_1.rst](runs/slice_signoff_1.rst)). The top (`cre_top`) is routed clean and is in its second whole sign-off run; its first run failed only the static IR drop, which the grid change of commit 3c4ebe3 addresses ([runs/top_signoff_1.rst](runs/top_signoff_1.rst)). **The design as a whole is not signed off yet.** The RTL is frozen at commit e9b214f ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The 1.15 GHz ECO revision has not been started.

Figures below are from the routed levels of commit 3c4ebe3 unless the run says otherwise. SRAM timing and power rest on typical-only views, so those figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, base revision | 0.909 ns at SS with OCV | setup +72.2 ps (slice), +55.7 ps flat | slice sign-off; own checks |
| hold, at FF | 0 ps after 8 ps uncertainty | +3.6 ps (slice), +7.5 ps flat | slice sign-off; own checks |
| throughput, staged beats per 100 cycles | at least 95 | 95 | bench, workload run |
| clk insertion delay, flat at SS | at most 595 ps | 414.8 ps | own checks |
| clk skew, flat at SS | at most 100 ps | 51.6 ps | own checks |
| SLVT share of cells | at most 28% | 3.3% flat (slice 4.6%, top 1.8%) | own checks |
| idle standard-cell power | at most 15% of full load | slice 3.5%; whole engine 10.4% | [idle power](runs/idle_power_1.rst) |
| static IR drop per rail | 1.5% a level, 3% in all | slice 0.81%; top TOP_IR_PLACEHOLDER | slice sign-off; top sign-off 2 |
| partition utilization | 54% | 54.6% | own checks |
| channels between partitions | at most 12 um | 11.99 um | own checks |
| ECO revision at 1.15 GHz | signed off, at most 4% of instances | not started | |

Outlines: slice 76.57 x 76.95 um, top 377.73 x 126.63 um (3:1). Cells as placed: slice 13,613, top 47,028 of its own, 101,480 with the four slices.

## Tools

The build needs the installed synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and the step each one runs. It also needs OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off. The Murphi models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make signoff` | every level rebuilt to GDS, the sign-off of each, and the project's own target checks |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-cre_slice`, `make final-cre_slice` | the slice through legal placement, or to GDS |
| `make final-cre_top` | the top to GDS, with the slice's routed views |
| `make equiv-slice` | equivalence of the slice netlist with its RTL |
| `make bench` | the testbench at both levels, through `signoff` |
| `make flat-timing`, `make clock-tree-report` | flat timing of the placed levels, flat clock insertion delay and skew |
| `make scan-shift-cre_top`, `make reset-xcheck`, `make vt-share-cre_top`, `make idle-power` | the project's own target checks |
| `make model` | the Murphi protocol models (outside CI) |

A stage is rebuilt when the content of its inputs changes. Results go to `build/`, which can be a link to a cache folder.
