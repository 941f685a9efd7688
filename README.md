# Yangqin-CRE

Yangqin-CRE is a collective copy and reduction engine for the scale-up endpoint of an AI training accelerator. It takes 128-bit descriptors over AHB-Lite, reads operands from local memory through a credit-based fabric port, takes pushed operands from a peer engine, adds them in FP32, FP16 or BF16 (or copies one), and writes one 64 B result beat per cycle to local or peer memory. Four identical slices, each a hardened partition with four staging SRAMs and four adder lanes, stand above a control strip. The block is built in ASAP7 for 1.10 GHz, with a later ECO revision at 1.15 GHz.

![placed slice](runs/pictures/cre_slice_placed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_model.rst](doc/protocol_model.rst).

## Status

The design is **not signed off**. It is at the trial-netlist stage: RTL, testbench, protocol models and both levels through placement. Clock trees, routing and GDS are open.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.909 ns | see the run table | |

## Tools

The build needs the installed synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and the step each one runs. It also needs OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-cre_slice`, `make place-cre_top` | layout through legal placement |
| `make equiv-slice` | equivalence of the slice netlist with its RTL |
| `make bench` | testbench runs at both levels through `signoff` |
| `make model` | the Murphi protocol models (not in CI; needs the `rumur` package) |

A stage is rebuilt when the content of its inputs changes. Results go to `build/`.
