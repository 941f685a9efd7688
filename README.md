# Yangqin-CRE

Yangqin-CRE is a collective copy and reduction engine for the scale-up endpoint of an AI training accelerator. It takes 128-bit descriptors over AHB-Lite, reads operands from local memory through a credit-based fabric port, takes operands pushed by a peer engine, adds them in FP32, FP16 or BF16 (or copies one), and writes one 64 B result beat per cycle to local or peer memory. Four identical slices, each a hardened partition with four staging SRAMs and four adder lanes, stand in a row above a control strip along the south edge. The block is built in ASAP7 for 1.10 GHz, with a later ECO revision planned at 1.15 GHz.

![routed top: four slices above the strip](runs/pictures/cre_top_routed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_model.rst](doc/protocol_model.rst). Every run that decided something has a record in [runs/](runs/index.rst).

## Status

**Both levels are signed off at 1.10 GHz.** `make signoff RECORD=1` on a clean checkout of commit ec7a98a rebuilt the slice (`cre_slice`) and the top (`cre_top`) from the RTL to GDS and gave `SIGNOFF PASS` at each, with every mode and corner, and all of the project's own target checks passed ([runs/make_signoff_2.rst](runs/make_signoff_2.rst)). The figures below come from that run. It repeated every layout and timing figure of the first such run, on commit 8f2f9fb ([runs/make_signoff_1.rst](runs/make_signoff_1.rst)), and caught more mutants with the stronger testbench.

**The slice's 1.15 GHz ECO round is signed off.** `signoff run signoff/cre_slice_eco.toml` gave `SIGNOFF PASS` at 0.869 ns on the round of `make eco-cre_slice`, which touched 1.17% of the slice's instances and was proved equal to the base netlist ([runs/eco_slice_1.rst](runs/eco_slice_1.rst)). The top's round was tried on the current top and waits for its final base.

The RTL was frozen at commit e9b214f and changed once after, for the second review of the plan ([runs/rtl_freeze.rst](runs/rtl_freeze.rst), [runs/review_2.rst](runs/review_2.rst)).

SRAM timing and power rest on typical-only views, so those figures are estimates.

| target (specification) | limit | measured | where |
|---|---|---|---|
| core clock, base revision | 0.909 ns at SS with 5% OCV | setup +72.2 ps (slice), +53.2 ps (top), +48.3 ps flat | sign-off of both levels; own flat timing |
| hold | 0 ps after 8 ps uncertainty | +3.6 ps (slice), +4.5 ps (top), +4.3 ps flat, at FF | the same |
| port budgets, uncertainty, derates | the limits files | sdc, constrained, exceptions pass | sign-off of both levels |
| throughput, staged beats per 100 cycles | at least 95 | 96, with every request credit returned after 8 cycles | testbench, workload run, in the top's sign-off |
| clk insertion delay, flat at SS | at most 595 ps | 390.3 ps | own clock tree check |
| clk skew, flat at SS | at most 100 ps | 31.5 ps | own clock tree check |
| SLVT share of cells | at most 28% | 3.07% flat (slice 4.63%, top 1.28%) | own Vt check |
| idle standard-cell power | at most 15% of full load | 10.74% (slices alone 3.6%) | own idle power check |
| static IR drop per rail | 1.5% a level, 3% in all | slice 0.80%, top 1.06% | sign-off of both levels |
| partition utilization | 54% | 54.6% | own floorplan check |
| channels between partitions | at most 12 um | 11.99 um | own floorplan check |
| DRC, LVS, routing | none beyond a stock block's | clean at both levels | sign-off of both levels |
| coverage | at least 90% of lines and branches | top 100% and 99.5%, slice 100% and 100% | sign-off of both levels |
| mutants caught | 85% of all, 70% of control logic | top 93% and 80%, slice 100% and 100% | sign-off of both levels |
| ECO revision at 1.15 GHz | signed off, at most 4% of instances | slice PASS at 0.869 ns (setup +32.2 ps, hold +9.2 ps), 1.17% touched; top not yet | ECO sign-off of the slice; own touched count |

Outlines: slice 76.57 x 76.95 um (5,892 um2), top 377.73 x 126.63 um (47,832 um2, 3:1). Cells as placed, taps and fillers aside: slice 13,613, top 47,465 of its own, 101,917 flat.

Open items:

- Five mutants survive at the top, listed in the freeze record. Each changes only when a clock runs or a register loads, so it can show in power but not at the ports. The slice's draw is caught in full.
- The top's 1.15 GHz ECO round, to be run and signed off (`signoff/cre_top_eco.toml`) once the top's base is final.

## Tools

The build needs the installed synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and the step each one runs. It also needs OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off. The Murphi models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make signoff` | every level rebuilt to GDS in both revisions, the sign-off of each, and the project's own target checks (`RECORD=1` writes the figures to `runs/signoff.csv`) |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-cre_slice`, `make final-cre_slice` | the slice through legal placement, or to GDS |
| `make final-cre_top` | the top to GDS, with the slice's routed views |
| `make equiv-slice` | equivalence of the slice netlist with its RTL |
| `make bench` | the testbench at both levels, through `signoff` |
| `make flat-timing`, `make clock-tree-report` | flat timing of the placed levels, flat clock insertion delay and skew |
| `make scan-shift-cre_top`, `make reset-xcheck`, `make vt-share-cre_top`, `make idle-power` | the project's own target checks |
| `make exchange`, `make exchange-plain` | two engines exchanging under the usage rule, and the plain exchange that hangs |
| `make picture-routed-cre_slice`, `make picture-routed-cre_top` | pictures of the routed levels in `runs/pictures` |
| `make model` | the Murphi protocol models (outside CI) |
| `make eco-cre_slice`, `make eco-cre_top` | the 1.15 GHz ECO round on each level's routed layout, to GDS and views in `build/LEVEL/eco` |
| `make eco-touched-cre_slice`, `make eco-equiv-cre_slice` | the round's touched share against 4%, and its proof against the base netlist (also for `cre_top`) |
| `signoff run signoff/cre_slice_eco.toml` | the sign-off of the ECO revision (`cre_top_eco` for the top, with `-D frozen=netlist` where its round left the DEF as the base's) |
| `make eco-checks` | our own target checks on the ECO layouts at 0.869 ns: `flat-timing-eco`, `clock-tree-report-eco`, `scan-shift-eco-cre_top`, `vt-share-eco-cre_top`, `idle-power-eco` (and the slice's) |
| `make handoff` | the views of both revisions and levels for the chip, in `build/handoff/base` and `build/handoff/eco` |

A stage is rebuilt when the content of its inputs changes. Results go to `build/`, which can be a link to a cache folder.
