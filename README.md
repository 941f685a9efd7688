# Yangqin-CRE

Yangqin-CRE is a collective copy and reduction engine for the scale-up endpoint of an AI training accelerator. It takes 128-bit descriptors over AHB-Lite, reads operands from local memory through a credit-based fabric port, takes operands pushed by a peer engine, adds them in FP32, FP16 or BF16 (or copies one), and writes one 64 B result beat per cycle to local or peer memory. Four identical slices, each a hardened partition with four staging SRAMs and four adder lanes, sit beside a control strip. The block is built in ASAP7 in two outlines with the same RTL, netlists and targets: the landscape block `cre_top` (377.73 x 126.63 um), with the slices in a row above the strip, for the north and south memory edges, and the portrait derivative `cre_top_portrait` (123.34 x 370.71 um), with the slices in a column beside the strip, for the east and west memory edges. Both are signed off at 1.10 GHz and have a 1.15 GHz revision made by timing ECO on the frozen base; the landscape block also has a 1.20 GHz grade made by a further timing ECO.

![routed landscape top: four slices above the strip](runs/pictures/cre_top_routed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_model.rst](doc/protocol_model.rst). Every run that decided something has a record in [runs/](runs/index.rst).

## Main after release 1.2: crossing and request port mends

Main mends three faults of the strip that every release so far has (record [runs/crossing_mends_1.rst](runs/crossing_mends_1.rst)). A doorbell answered OKAY as the core left reset could be lost, because `core_ready` and the crossing's write side came from two synchronizers of `rst_n` that can release an edge apart. `core_ready` now follows the write side's own reset synchronizer and rises at the fourth `hclk` edge that sees `rst_n` high, instead of the second. A doorbell right after a one-cycle `hresetn` was refused, because the write side's copy of the read pointer kept its old value; it is now cleared by `hresetn`. The request port's assertion fired on 511 outstanding writes, which the interface allows, and now counts at the ports. Each fault has a test that failed before the mend (`make release-race`, and the ends of the `ahb_reset` and `peer_copy` runs). The slices did not change. Every top of both outlines was laid out again in one pass, and the new layouts are frozen in `runs/freeze_landscape.sha256` and `runs/freeze_portrait.sha256`.

`make signoff RECORD=1` on commit 61b547b rebuilt every revision from its layouts, signed off all ten configurations and ran every own check: 86 steps passed in 1 h 36 min on 15 cores, `SIGNOFF PASS` at each configuration ([runs/make_signoff_5.rst](runs/make_signoff_5.rst)). Every figure below comes from that run. A clean checkout of commit 13fedb1 then ran `make signoff RELEASE=1` on its own: it rebuilt every layout byte for byte to the freeze, and all 86 steps passed in 1 h 48 min, with `SIGNOFF PASS` under the release bars at all ten configurations and every figure within 2% of the first run's. The release sections below describe the commits that they name, whose tops still have the three faults.

| target (specification) | limit | base, 0.909 ns | 1.15 GHz, 0.869 ns | 1.20 GHz grade, 0.833 ns | portrait base, 0.909 ns | portrait 1.15 GHz, 0.869 ns |
|---|---|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | slice PASS (28 checks), top PASS (29) | slice PASS (29), top PASS (30) | slice PASS (29), top PASS (30) | slice PASS (28), top PASS (29) | slice PASS (29), top PASS (30) |
| setup at SS with 5% OCV: slice, top, flat | met | +72.2, +63.8, +55.5 ps | +32.2, +32.5, +15.7 ps | +28.2, +19.2, +14.3 ps | +59.1, +52.8, +46.2 ps | +19.1, +18.5, +11.7 ps |
| hold at FF, 8 ps uncertainty: slice, top, flat | met | +3.6, +10.1, +9.6 ps | +9.2, +10.1, +9.9 ps | +9.2, +4.8, +5.5 ps | +6.0, +7.2, +8.1 ps | +9.1, +7.2, +8.1 ps |
| staged beats per 100 cycles | at least 95 | 100 | 100; 1.1507 beats per ns (goal 1.092) | 100; 1.2005 beats per ns (goal 1.139) | 100 | 100; 1.1507 beats per ns |
| clk insertion delay and skew, flat at SS | 595 ps, 100 ps | 445.9, 79.9 ps | 445.9, 79.9 ps | 445.7, 80.0 ps | 459.7, 63.0 ps | 459.7, 63.0 ps |
| SLVT share, flat (slice, top) | at most 28% | 3.38% (4.63%, 1.96%) | 3.37% (4.61%, 1.96%) | 3.42% (4.64%, 2.03%) | 1.63% (1.57%, 1.70%) | 1.63% (1.56%, 1.70%) |
| idle standard-cell power of full load (slices alone) | at most 15% | 10.38% (3.59%) | 10.15% (3.40%) | 10.03% (3.35%) | 9.52% (2.50%) | 9.33% (2.39%) |
| static IR drop, worse rail: slice, top | 1.5% a level | 0.79%, 1.05% | 0.84%, 1.10% | 0.87%, 1.14% | 0.39%, 0.88% | 0.41%, 0.92% |
| instances touched against the base: slice, top | at most 4% a level | \- | 1.17%, 0.00% | 1.47%, 0.23% | \- | 0.88%, 0.00% |
| die area: slice, top | 5,900 um2, 47,900 um2 | 5,892, 47,832 um2 | unchanged | unchanged | 5,892, 45,722 um2 | unchanged |

In every configuration the port budgets, derates, DRC, LVS and routing checks passed, every scan chain shifted, the ECO netlists were proved equal to their base, and our own floorplan check passed the slice's utilization (54.6%) and the channels of at most 12 um between partitions. Coverage is 100% of lines and 99.3% of branches at the top and 100% of both at the slice. The mutants checks caught 30 of 30 in the full draw and 17 of 20 in the control draw at the top, and 30 of 30 and 20 of 20 at the slice. The 1.15 GHz rounds changed nothing at either top, since the new bases meet 0.869 ns, and the 1.20 GHz round resized 112 cells of the top. A touched share is the larger of its two readings. The SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates.

The bench now also checks the drain latency when the fabric's first request credits after a reset come while a chunk's first beat is on its way through the drain: the drain sends a beat without a credit, so the write must leave 12 cycles after the chunk's ready cycle with a credit there. `starve` ends with three such resets, and `make drain-reset-fails` (in CI) sees the check fail on an RTL copy whose drain leaves reset with its drop flag set, a change that every earlier test passed ([runs/drain_reset_mutant_1.rst](runs/drain_reset_mutant_1.rst)). The RTL did not change. With the new bench, `signoff run --only lock,design,bench,mutants,coverage` passed at `cre_top`, `cre_slice` and `cre_top_1200`, with the mutants and coverage figures above unchanged; the full `make signoff` was not run again.

Open items:

- A local copy runs below 0.5 beat per cycle, the most that one read and one write per beat allow: 0.451 at a read latency of 10 cycles, 0.475 at 30, 0.468 at 50, 0.407 at 70, 0.360 at 90 and 0.344 at 98, with request credits back after 8 cycles (`make copy-rate`, [runs/copy_rate_1.rst](runs/copy_rate_1.rst)). Writes take the request port ahead of reads, so read and write bursts stay locked together and the port idles while every local slot waits for its returns. The staged throughput is not affected.
- Three mutants of the control draw survive at the top, as in release 1.2: two only keep a clock running longer, and one changes no output.
- The exchange's usage rules for software, and the top's scan reorder at a placement density of 0.50, stand as in release 1.2.

## Release 1.2

![routed portrait top: four slices in a column beside the strip](runs/pictures/cre_top_portrait_routed.png)

**Release 1.2 is commit a59a115.** `make signoff RELEASE=1` on a clean checkout of that commit, without any file outside it, rebuilt every revision of both outlines from the RTL to GDS, found the landscape block's netlists, routed databases, DEFs and parasitics byte-identical to release 1.1's (22 files) and the portrait base's to its freeze (10 files), ran `signoff run --release` on all ten configurations and every own target check, and gave `SIGNOFF PASS` at each, in every mode and corner, with nothing pending: all 85 steps passed in one uninterrupted run of 2 h 38 min on 15 cores, with the sign-offs in three chains side by side ([runs/release_1_2.rst](runs/release_1_2.rst)). `make handoff` in the same checkout then wrote both outlines' revisions, and no tracked file had changed. Two earlier release runs, of commits cc97c93 and 715fde3, did not finish (a full disk, an ordering fault of the parallel script fixed in 715fde3, and the end of a session); the record keeps them.

The portrait derivative keeps the RTL, the testbench, the synthesized netlists, the constraints and the limits of the landscape block, under the names `cre_slice_portrait` and `cre_top_portrait` in every view. The names come from copies of the frozen netlists, RTL and benches made by a script in the build, each netlist copy proved equal to its original, so the sign-off judges each portrait level against its own renamed RTL and nothing is pending for the renaming. The slice keeps the landscape outline with every pin on its east edge. The top is derived from the slice column and a 44.06 um strip along its east side, with the descriptor queue at the strip's south end, the tag table inside the strip on the channel between slices 1 and 2, every data pin on the east edge beside its slice, and the clock trunk running north along the strip's west side ([runs/portrait_trial_1.rst](runs/portrait_trial_1.rst), [runs/portrait_base_1.rst](runs/portrait_base_1.rst)). The base already met 0.869 ns, so the 1.15 GHz round only padded hold at the slice and changed nothing at the top ([runs/portrait_eco_1.rst](runs/portrait_eco_1.rst)).

| target (specification) | limit | portrait base, 0.909 ns | portrait 1.15 GHz revision, 0.869 ns | step |
|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | slice PASS (28 checks), top PASS (29) | slice PASS (29), top PASS (30) | `signoff run` of each |
| core clock, setup at SS with 5% OCV | met | slice +59.1 ps, top +62.0 ps, flat +51.7 ps | slice +19.1 ps, top +22.0 ps, flat +11.7 ps | sign-off of each level; own flat timing |
| hold at FF, 8 ps uncertainty | met | slice +6.0 ps, top +10.6 ps, flat +9.1 ps | slice +9.1 ps, top +10.6 ps, flat +9.1 ps | the same |
| port budgets, uncertainty, derates | the limits files | pass at both levels | pass at both levels | sign-off |
| throughput, staged beats per 100 cycles | at least 95 | 100 | 100, and 1.1507 beats per ns (goal 1.092) | sign-off's bench and goals |
| clk insertion delay, flat at SS | at most 595 ps | 475.0 ps | 475.0 ps | own clock tree check |
| clk skew, flat at SS | at most 100 ps | 65.4 ps | 65.5 ps | own clock tree check |
| SLVT share of cells | at most 28% | 2.14% flat (slice 1.57%, top 2.77%) | 2.14% flat (slice 1.56%, top 2.77%) | own Vt check |
| idle standard-cell power | at most 15% of full load | 9.84% (slices alone 2.50%) | 9.56% (slices alone 2.36%) | own idle power check |
| static IR drop per rail | 1.5% a level | slice 0.39%, top 0.89% | slice 0.41%, top 0.92% | sign-off |
| instances touched by the 1.15 GHz round, against the portrait base | at most 4% a level | \- | slice 0.88% (0.48% of cells and macros), top 0.00% | own touched count |
| equivalence | proved | renamed netlists equal to the frozen ones | ECO netlists equal to the portrait base | equivalence tool; sign-off's equiv and rtl |
| die area | slice 5,900 um2, top 47,900 um2 | slice 5,892 um2 (76.57 x 76.95 um), top 45,722 um2 (123.34 x 370.71 um) | unchanged | sign-off's goals |
| partition utilization | 54% | 54.6% | unchanged | own floorplan check |
| channels between partitions | at most 12 um | 11.99 um, along the column | unchanged | own floorplan check |
| scan | every chain shifts | 12 chains at the top, 8 of them through the slices | the same on the ECO netlists | own scan shift check |
| DRC, LVS, routing | none beyond a stock block's | clean at both levels | clean at both levels | sign-off |
| coverage | at least 90% of lines and branches | top 100% and 99.3%, slice 100% and 100% | the same | sign-off |
| mutants caught | 85% of all, 70% of control logic | top 100% and 85%, slice 100% and 100% | the same | sign-off |
| no landscape name in a portrait view | none | 18 views checked | \- | own name check |

Every figure in the table comes from the release run of a59a115, and each equals the one that the `--record` sign-offs and our own checks gave on the layouts of the portrait freeze ([runs/portrait_base_1.rst](runs/portrait_base_1.rst), [runs/portrait_eco_1.rst](runs/portrait_eco_1.rst)).

Landscape block in release 1.2: its three revisions are unchanged, and their netlists, routed databases, DEFs and parasitics are byte-identical to release 1.1's (`make landscape-hashes`, 22 files). The testbench gained a phase at the end of `formats` that walks every significand bit of both operands through every lane, which catches mutant 27 of the 1.20 GHz grade at any period: that top's mutants check now catches 30 of 30 (17 of 20 in the control draw) ([runs/mutant_27.rst](runs/mutant_27.rst)).

Open items, in both outlines:

- Three mutants of the control draw survive at the top: two only keep a clock running longer (the decode registers' term of the control gate's busy signal, and a slice gate's activity count reset to 1), and one changes no output (the compare that closes a peer chunk number's entry).
- The exchange still has usage rules for software: the send and the receive of one exchange step are queued next to each other, and a send that reads operand B locally goes in parts of at most 16 chunks (interface, section "Peer receive port").
- The top's scan reorder in the clock tree step stopped at a placement density of 0.50 on a chain end that it could not follow; 0.55, in use, is not affected ([runs/top_hold_1.rst](runs/top_hold_1.rst)).

What the release does not cover is as in release 1.1: the SRAMs have typical-only views, DRC runs on the windows that the sign-off draws, and LVS traces metal and vias to the cells' pins without device extraction.

## Release 1.1

![1.20 GHz grade: the cells that its top round touched, in red](runs/pictures/cre_top_eco_1200.png)

**Release 1.1 is commit 3766ed2.** `make signoff RELEASE=1` on a clean checkout of that commit rebuilt both levels of all three revisions from the RTL to GDS, ran `signoff run --release` on the six configurations (`cre_slice`, `cre_top`, `cre_slice_eco`, `cre_top_eco`, `cre_slice_1200`, `cre_top_1200`) and every own target check, and gave `SIGNOFF PASS` at each, in every mode and corner, with nothing pending; all 48 steps passed in one uninterrupted run of two hours ([runs/release_1_1.rst](runs/release_1_1.rst)). The base revision runs at 1.10 GHz (0.909 ns), the ECO revision at 1.15 GHz (0.869 ns) and the grade at 1.20 GHz (0.833 ns). The grade is made by one more ECO round on each level of the ECO revision: Vt swaps and new sizes on the late lane paths of the slice and the sequencer and credit paths of the strip, which the frozen clock tree's skew made late ([runs/eco_1200_1.rst](runs/eco_1200_1.rst)).

Every figure below comes from that run; the base and ECO columns repeat release 1.0's to the last digit. The column "step" names its step in `make signoff` (the sign-off of a configuration, or one of our own checks).

| target (specification) | limit | base, 0.909 ns | ECO revision, 0.869 ns | 1.20 GHz grade, 0.833 ns | step |
|---|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | slice PASS (28 checks), top PASS (29) | slice PASS (29), top PASS (30) | slice PASS (29), top PASS (30) | `signoff run --release` of each |
| core clock, setup at SS with 5% OCV | met | slice +72.2 ps, top +60.8 ps, flat +55.7 ps | slice +32.2 ps, top +36.8 ps, flat +15.7 ps | slice +28.2 ps, top +14.3 ps, flat +10.9 ps | sign-off of each level; own flat timing |
| hold at FF, 8 ps uncertainty | met | slice +3.6 ps, top +9.3 ps, flat +7.6 ps | slice +9.2 ps, top +9.3 ps, flat +7.6 ps | slice +9.2 ps, top +9.3 ps, flat +7.6 ps | the same |
| port budgets, uncertainty, derates | the limits files | pass at both levels | pass at both levels | pass at both levels | sign-off |
| throughput, staged beats per 100 cycles | at least 95 | 100 | 100, and 1.151 beats per ns (goal 1.092) | 100, and 1.2005 beats per ns (goal 1.139) | sign-off's bench and goals |
| clk insertion delay, flat at SS | at most 595 ps | 440.5 ps | 440.5 ps | 440.6 ps | own clock tree check |
| clk skew, flat at SS | at most 100 ps | 64.3 ps | 64.3 ps | 64.2 ps | own clock tree check |
| SLVT share of cells | at most 28% | 3.79% flat (slice 4.63%, top 2.83%) | 3.78% flat (slice 4.61%, top 2.83%) | 4.14% flat (slice 4.64%, top 3.56%) | own Vt check |
| idle standard-cell power | at most 15% of full load | 10.74% (slices alone 3.59%) | 10.42% (slices alone 3.38%) | 10.47% (slices alone 3.31%) | own idle power check |
| static IR drop per rail | 1.5% a level | slice 0.81%, top 1.06% | slice 0.84%, top 1.10% | slice 0.88%, top 1.14% | sign-off |
| instances touched by the ECO rounds, against the base | at most 4% a level | \- | slice 1.17%, top 0.00% | slice 1.47%, top 0.86% (the grade's round alone: 0.35% and 0.86%) | own touched count |
| equivalence of the ECO netlists | proved | \- | both proved equal to the base | both proved equal to the base | equivalence tool; sign-off's equiv and rtl |
| die area | slice 5,900 um2, top 47,900 um2 | slice 5,892 um2, top 47,832 um2 | unchanged | unchanged | sign-off's goals |
| partition utilization | 54% | 54.6% | unchanged | unchanged | own floorplan check |
| channels between partitions | at most 12 um | 11.99 um | unchanged | unchanged | own floorplan check |
| scan | every chain shifts | 12 chains at the top, 8 of them through the slices (2 a slice) | the same on the ECO netlists | the same on the grade's netlists | own scan shift check |
| DRC, LVS, routing | none beyond a stock block's | clean at both levels | clean at both levels | clean at both levels | sign-off |
| coverage | at least 90% of lines and branches | top 100% and 99.3%, slice 100% and 100% | the same | the same | sign-off |
| mutants caught | 85% of all, 70% of control logic | top 100% and 85%, slice 100% and 100% | the same | top 96.7% and 85%, slice 100% and 100% | sign-off |

Cells as placed, taps and fillers aside: slice 13,613 (13,676 after the ECO round, 13,685 in the grade), top 47,858 of its own (47,863 in the grade). The ECO revision's top round changed nothing, because the base top already meets 0.869 ns, so that top is held to the base netlist cell by cell in its sign-off (`-D frozen=netlist`). The grade's rounds had real setup paths to close at both levels; one round each was enough. A touched share is the larger of its two readings (cells and macros alone, and with taps and fillers): the grade's round alone at the slice touched 0.35% of the cells and macros and 0.30% of all instances, and this section first gave the smaller.

What the release does not cover: the SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates. DRC runs on the windows that the sign-off draws, and LVS traces metal and vias to the cells' pins without device extraction, since the kit has no LVS deck. The lock is compared in the working tree (`LOCK PASS`), since a clean checkout has no locked copy beside it.

Open items:

- Four mutants survive at the top in the grade's sign-off, three of them in every revision. Two only keep a clock running longer (the decode registers' term of the control gate's busy signal, and a slice gate's activity count reset to 1), and one changes no output (the compare that closes a peer chunk number's entry). The fourth, bit 10 of a narrow-format mantissa register in one lane, stuck at 1, is caught by the workload run at 0.869 ns but not at 0.833 ns; the testbench is held as released for the grade, so it has no new test ([runs/eco_1200_1.rst](runs/eco_1200_1.rst)).
- The exchange still has usage rules for software: the send and the receive of one exchange step are queued next to each other, and a send that reads operand B locally goes in parts of at most 16 chunks (interface, section "Peer receive port").
- The top's scan reorder in the clock tree step stopped at a placement density of 0.50 on a chain end that it could not follow; 0.55, in use, is not affected ([runs/top_hold_1.rst](runs/top_hold_1.rst)).

## Release 1.0

**Release 1.0 is commit dd89a58.** `make signoff RELEASE=1` on a clean checkout of that commit rebuilt both levels of both revisions from the RTL to GDS, ran `signoff run --release` on the four configurations (`cre_slice`, `cre_top`, `cre_slice_eco`, `cre_top_eco`) and every own target check, and gave `SIGNOFF PASS` at each, in every mode and corner, with nothing pending ([runs/release_1_0.rst](runs/release_1_0.rst)). The base revision runs at 1.10 GHz (0.909 ns) and the ECO revision at 1.15 GHz (0.869 ns). The base netlists, routed databases, DEFs and parasitics that the run built have the hashes of the netlist freeze ([runs/netlist_freeze.rst](runs/netlist_freeze.rst)).

Every figure in this section comes from that run, which release 1.1 repeated for both revisions. The column "step" names its step in `make signoff` (the sign-off of a configuration, or one of our own checks).

| target (specification) | limit | base, 0.909 ns | ECO revision, 0.869 ns | step |
|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | slice PASS (28 checks), top PASS (29) | slice PASS (29), top PASS (30) | `signoff run --release` of each |
| core clock, setup at SS with 5% OCV | met | slice +72.2 ps, top +60.8 ps, flat +55.7 ps | slice +32.2 ps, top +36.8 ps, flat +15.7 ps | sign-off of each level; own flat timing |
| hold at FF, 8 ps uncertainty | met | slice +3.6 ps, top +9.3 ps, flat +7.6 ps | slice +9.2 ps, top +9.3 ps, flat +7.6 ps | the same |
| port budgets, uncertainty, derates | the limits files | pass at both levels | pass at both levels | sign-off |
| throughput, staged beats per 100 cycles | at least 95 | 100 | 100, and 1.151 beats per ns (goal 1.092) | sign-off's bench and goals |
| clk insertion delay, flat at SS | at most 595 ps | 440.5 ps | 440.5 ps | own clock tree check |
| clk skew, flat at SS | at most 100 ps | 64.3 ps | 64.3 ps | own clock tree check |
| SLVT share of cells | at most 28% | 3.79% flat (slice 4.63%, top 2.83%) | 3.78% flat (slice 4.61%, top 2.83%) | own Vt check |
| idle standard-cell power | at most 15% of full load | 10.74% (slices alone 3.59%) | 10.42% (slices alone 3.38%) | own idle power check |
| static IR drop per rail | 1.5% a level | slice 0.81%, top 1.06% | slice 0.84%, top 1.10% | sign-off |
| instances touched by the ECO | at most 4% a level | \- | slice 1.17%, top 0.00% | own touched count |
| equivalence of the ECO netlists | proved | \- | both proved equal to the base | equivalence tool; sign-off's equiv and rtl |
| die area | slice 5,900 um2, top 47,900 um2 | slice 5,892 um2, top 47,832 um2 | unchanged | sign-off's goals |
| partition utilization | 54% | 54.6% | unchanged | own floorplan check |
| channels between partitions | at most 12 um | 11.99 um | unchanged | own floorplan check |
| scan | every chain shifts | 12 chains at the top, 8 of them through the slices (2 a slice) | the same on the ECO netlists | own scan shift check |
| DRC, LVS, routing | none beyond a stock block's | clean at both levels | clean at both levels | sign-off |
| coverage | at least 90% of lines and branches | top 100% and 99.3%, slice 100% and 100% | the same | sign-off |
| mutants caught | 85% of all, 70% of control logic | top 100% and 85%, slice 100% and 100% | the same | sign-off |

Outlines: slice 76.57 x 76.95 um, top 377.73 x 126.63 um (3:1). Cells as placed, taps and fillers aside: slice 13,613 (13,676 after its ECO round), top 47,858 of its own, 102,310 flat. The top's round changed nothing, because the base top already meets 0.869 ns, so the ECO top is held to the base netlist cell by cell in its sign-off (`-D frozen=netlist`).

What the release does not cover: the SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates. DRC runs on the windows that the sign-off draws, and LVS traces metal and vias to the cells' pins without device extraction, since the kit has no LVS deck. The lock is compared in the working tree (`LOCK PASS`), since a clean checkout has no locked copy beside it.

## Tools

The build needs the installed synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and the step each one runs. It also needs OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off. The Murphi models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make signoff` | every level of both outlines rebuilt to GDS in all their revisions, the sign-off of each (three chains side by side, `SIGNOFF_THREADS` threads each), and the project's own target checks (`RECORD=1` writes the figures to `runs/signoff.csv`, `RELEASE=1` holds each sign-off to the release bars) |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-cre_slice`, `make final-cre_slice` | the slice through legal placement, or to GDS |
| `make final-cre_top` | the top to GDS, with the slice's routed views |
| `make equiv-slice` | equivalence of the slice netlist with its RTL |
| `make bench` | the testbench at both levels, through `signoff` |
| `make flat-timing`, `make clock-tree-report` | flat timing of the placed levels, flat clock insertion delay and skew |
| `make scan-shift-cre_top`, `make reset-xcheck`, `make vt-share-cre_top`, `make idle-power` | the project's own target checks |
| `make release-race` | doorbells around the release of `rst_n`, with the crossing's reset synchronizers released an edge apart (in CI) |
| `make drain-reset-fails` | the bench run `starve` on an RTL copy whose drain leaves reset with its drop flag set, which must fail on the first write after a reset whose request credits come late (in CI) |
| `make copy-rate` | the rate of one long local copy against the read latency (outside CI) |
| `make exchange-plain`, `make exchange-parts` and the other `exchange-*` targets | two engines and their links: a send-first exchange, parts larger than a ring, restarts, resets, forwards and local-B sends (all in CI) |
| `make picture-routed-cre_slice`, `make picture-routed-cre_top` | pictures of the routed levels in `runs/pictures` |
| `make model` | the Murphi protocol models (outside CI) |
| `make eco-cre_slice`, `make eco-cre_top` | the 1.15 GHz ECO round on each level's routed layout, to GDS and views in `build/LEVEL/eco` |
| `make eco-touched-cre_slice`, `make eco-equiv-cre_slice` | the round's touched share against 4%, and its proof against the base netlist (also for `cre_top`) |
| `signoff run signoff/cre_slice_eco.toml` | the sign-off of the ECO revision (`cre_top_eco` for the top, with `-D frozen=netlist` where its round left the DEF as the base's) |
| `make eco-checks` | our own target checks on the ECO layouts at 0.869 ns: `flat-timing-eco`, `clock-tree-report-eco`, `scan-shift-eco-cre_top`, `vt-share-eco-cre_top`, `idle-power-eco` (and the slice's) |
| `make eco1200-cre_slice`, `make eco1200-cre_top` | the 1.20 GHz round on each level of the ECO revision, to GDS and views in `build/LEVEL/eco_1200` |
| `make eco-touched-1200-cre_slice`, `make eco1200-equiv-cre_slice`, `make eco-frozen-round-1200-cre_slice` | the grade's touched share against the base and its round's own, its proof against the base netlist, and the sign-off's own counts of the round alone (also for `cre_top`) |
| `signoff run signoff/cre_slice_1200.toml` | the sign-off of the 1.20 GHz grade (`cre_top_1200` for the top; `-D layout=eco` times the ECO revision at 0.833 ns) |
| `make eco1200-checks` | our own target checks on the grade's layouts at 0.833 ns: `flat-timing-1200`, `clock-tree-report-1200`, `scan-shift-1200-cre_top`, `vt-share-1200-cre_top`, `idle-power-1200` (and the slice's) |
| `make slack-classes` | late ends by class at each level and flat, with the worst path of each class (`CLASSES_LAYOUT`, `CLASSES_LIMIT`) |
| `make handoff` | the views of every revision and level of both outlines for the chip, in `build/handoff/base`, `eco`, `1200`, `portrait` and `portrait_eco` |
| `make portrait-sources` | the renamed RTL, benches and design descriptions of the portrait outline, in `build/portrait` |
| `make final-cre_slice_portrait`, `make final-cre_top_portrait` | the portrait levels to GDS, from renamed copies of the frozen synthesized netlists |
| `make rename-equiv-cre_top_portrait`, `make portrait-names` | the renamed netlists proved equal to the frozen ones (also for the slice), and no landscape cell name in any portrait view |
| `make portrait-checks`, `make portrait-eco-checks` | our own target checks on the portrait base and on its 1.15 GHz revision |
| `make eco-cre_slice_portrait`, `make eco-cre_top_portrait` | the portrait's 1.15 GHz round on each level of its frozen base |
| `signoff run signoff/cre_slice_portrait.toml` | the sign-off of the portrait slice, after `make portrait-sources` (`cre_top_portrait`, and `cre_slice_portrait_eco` and `cre_top_portrait_eco` for the 1.15 GHz revision, the top with `-D frozen=netlist` where its round left the DEF as the base's) |
| `make landscape-hashes`, `make portrait-hashes` | the landscape layouts and the portrait base compared with their freeze after the crossing mends (`runs/freeze_*.sha256`) |
| `make congestion-map-cre_top_portrait` | the global route's demand against the routing tracks, as a picture in `runs/pictures` (for every level) |

A stage is rebuilt when the content of its inputs changes. Results go to `build/`, which can be a link to a cache folder.
