# Yangqin-CRE

Yangqin-CRE is a collective copy and reduction engine for the scale-up endpoint of an AI training accelerator. It takes 128-bit descriptors over AHB-Lite, reads operands from local memory through a credit-based fabric port, takes operands pushed by a peer engine, adds them in FP32, FP16 or BF16 (or copies one), and writes one 64 B result beat per cycle to local or peer memory. Four identical slices, each a hardened partition with four staging SRAMs and four adder lanes, stand in a row above a control strip along the south edge. The block is built in ASAP7 for 1.10 GHz, with a later ECO revision planned at 1.15 GHz.

![placed top: four slices above the strip](runs/pictures/cre_top_placed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_model.rst](doc/protocol_model.rst). Every run that decided something has a record in [runs/](runs/index.rst).

## Status

**The design is not signed off.** The slice (`cre_slice`) is: `signoff run signoff/cre_slice.toml` gave SIGNOFF PASS on its routed layout ([runs/slice_signoff_1.rst](runs/slice_signoff_1.rst)). The whole sign-off of the top (`cre_top`) passed 29 checks and failed only the record of its main figures, because that run was made without `--record`; the row stands in [signoff/pending](signoff/pending) ([runs/top_signoff_2.rst](runs/top_signoff_2.rst)). `make signoff` has not yet been run from a clean checkout, so the figures below come from the separate runs named, all on the routed levels of commit 3c4ebe3. The RTL is frozen at commit e9b214f ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The 1.15 GHz ECO revision has not been started.

SRAM timing and power rest on typical-only views, so those figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, base revision | 0.909 ns at SS with 5% OCV | setup +72.2 ps (slice), +72.6 ps (top), +55.7 ps flat | [slice](runs/slice_signoff_1.rst), [top](runs/top_signoff_2.rst) sign-off; [flat](runs/own_checks_1.rst) |
| hold | 0 ps after 8 ps uncertainty | +3.6 ps (slice), +6.3 ps (top), +7.5 ps flat, at FF | the same |
| port budgets, uncertainty, derates | the limits files | sdc, constrained, exceptions pass | sign-off of both levels |
| throughput, staged beats per 100 cycles | at least 95 | 95 | testbench, workload run |
| clk insertion delay, flat at SS | at most 595 ps | 414.8 ps | [own checks](runs/own_checks_1.rst) |
| clk skew, flat at SS | at most 100 ps | 51.6 ps | [own checks](runs/own_checks_1.rst) |
| SLVT share of cells | at most 28% | 3.3% flat (slice 4.6%, top 1.8%) | [own checks](runs/own_checks_1.rst) |
| idle standard-cell power | at most 15% of full load | 10.4% (slice alone 3.5%) | [idle power](runs/idle_power_1.rst) |
| static IR drop per rail | 1.5% a level, 3% in all | slice 0.81%, top 1.07% | sign-off of both levels |
| partition utilization | 54% | 54.6% | [own checks](runs/own_checks_1.rst) |
| channels between partitions | at most 12 um | 11.99 um | [own checks](runs/own_checks_1.rst) |
| DRC, LVS, routing | none beyond a stock block's | clean at both levels | sign-off of both levels |
| ECO revision at 1.15 GHz | signed off, at most 4% of instances | not started | |

Outlines: slice 76.57 x 76.95 um, top 377.73 x 126.63 um (3:1). Cells as placed: slice 13,613, top 47,028 of its own.

Open items: the top's figures record (pending), a clean-checkout `make signoff`, the ECO revision, the Murphi models (which still model the credit reservation that the drain replaced, finding R9 in the review table), and the surviving mutants listed in the freeze record. The throughput figure sits exactly at its limit (95; 93 to 96 over other seeds).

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
