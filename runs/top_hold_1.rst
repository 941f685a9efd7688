Hold buffers of the top, 2026-12-20
===================================

The top's hold repair after the clock tree inserted 7,115 buffers, and the
repair after global routing 2,408 more. In the routed top, 9,550 of the 47,465
cells (taps and fillers aside) were hold buffers. We sorted the hold ends after
the tree by class, found the cause of the large classes, and changed the top's
clock structure and its scan order. The slice, the shared stages of the flow
and the constraints are unchanged, and so are the 8 ps hold uncertainty and
every repair margin.

Before is the build of commit ac635e4. After is the build of commit 44d2a95
(``make final-cre_top``). The slice's flat timing figures came out equal to
before in every mode and corner.

Hold ends after the tree
------------------------

Each end was timed at FF alone, as the sign-off does, on the layout after the
clock tree and setup repair but before hold repair. The constraints were read
once the tree's wires had been estimated. The table counts the ends under the
repair's 10 ps margin and those under zero, and gives the median slack and
the median clock arrival at each end in ps (early at the launch, late at the
capture). For a port the launch column is the reference register of the port
budgets, and for a slice its clock pin, whose arc to the outputs carries its
own tree. No end was on a path from the strip into the slices, between the
two clocks or to an output.

=======================  ==========  =========  ========  ========  =========
class                    ends        under 0    median    launch    capture
=======================  ==========  =========  ========  ========  =========
**before**
scan (shift paths)       2,288       593        +4.1      205.1     236.3
data ports (inputs)      1,098       1,037      -19.4     201.6     227.9
strip to strip           972         323        +2.6      198.3     237.4
slice to strip           57          3          +7.1      118.2     236.0
SRAM inputs              20          10         -0.1      195.9     225.6
all                      4,435       1,966
**after**
scan (shift paths)       29          6          +6.0      208.1     242.8
data ports (inputs)      1,097       1,039      -21.3     209.0     237.3
strip to strip           14          0          +9.0      203.5     233.2
slice to strip           28          0          +5.6      133.1     248.4
SRAM inputs              0           0
all                      1,168       1,045
=======================  ==========  =========  ========  ========  =========

The flow's own count, at both corners in one session, was 4,429 before and
1,160 after.

Causes and fixes
----------------

*Scan.* The chains were stitched by location alone, so most links joined
flops under different clock gates (6,494 of the 10,637 links on the top's four
chains). The clock paths of two gates part at the end of the trunk, about
150 ps above the registers at FF. The 5% derates on that unshared part take
15 ps, and with the uncertainty and the hold time that is more than a flop's
clock-to-output on a bare link. Of the scan ends under the margin, 2,280 were
on links between two gates and 6 on links under one. The clock tree step now
follows each chain from its scan input and puts its flops in order one gate
at a time, in bands as the stitch does. Each chain keeps its flops and its
last flop. Links between two gates fell to 364. The shared stitch stage is
unchanged, since the slice uses it too.

*Strip to strip.* These were the port registers feeding the first delay
stage (``peer_data`` to ``peer_delay1``, 497 ends, and ``return_data`` to
``return_delay1``, 461). The stage has no logic, and the balancing left the
gates of the delay and fill stages 11 to 20 ps at SS after the strip root,
where the port registers hung. The loop added a whole buffer (about 17 ps) to
any branch more than 10 ps early against the first estimate of the latest
branch, so a branch could pass that aim, by 13 ps here. The return, peer and
fill gates now aim 30 ps at SS ahead of the rest, so every stage of the data
path from the ports to the slices is captured no later than it is launched.
The last delay buffer of each branch is sized to come closest to its aim.

*Data ports.* An input comes at the mean clock arrival with no minimum delay,
and the capture register's clock is taken late. At FF the mean is about
220 ps, so the reference register's early arrival is 0.95 x 220 = 209 ps and a
capture register at the mean is clocked at 1.05 x 220 = 231 ps. The data
reaches the register 18 ps after the reference, through its port buffer and
wire, at 227 ps. Against 231 ps, the 8 ps uncertainty and a hold time of
3.5 ps, that is 15.5 ps short at a register on the mean, and 25.5 ps short
of the repair's margin. Skew can help only within the port skew rule, which
binds at SS, and a lead at SS shrinks to about 0.6 of itself at FF. The port
registers now hang on a branch of their own, which aims 26 ps ahead of the
other branches. That branch could not be made much faster, and the mean moves
forward with the leading gates, so on the routed top they came only 11 ps ahead
of the mean at SS and 5 ps at FF. With leads of 33 and 40 ps they came 12 ps
ahead after the tree, but on the routed top control registers on port paths
then lay 31 ps after the mean at SS. Without the branch they would have stayed
on the strip root, which became the latest branch, about 20 ps after the mean. This class is what the port budgets, the
uncertainty and the derates ask for, and the repair pads it.

*Slice to strip and SRAM inputs.* Both classes were small and within a few ps
of the margin, and we left them to the repair.

*Global route.* The repair at that stage pads ends that meet the margin
narrowly. Before, it found 185 ends under zero and inserted 2,361 buffers.
After, it found 1 and inserted 2,246, and we did not find which ends took
them. The stage also reads the constraints before any wire is estimated, so
the reference register of the port budgets sat 4 ps early at FF on the base
layout's routes. A fix changes a stage that the slice shares, so both are
left open.

Figures
-------

=============================================  ================  ================
figure                                         before (ac635e4)  after (44d2a95)
=============================================  ================  ================
hold buffers after the tree                    7,142             3,031
hold buffers at global route                   2,408             2,256
hold buffers in the routed top                 9,550             5,286
top cells, taps and fillers aside              47,465            44,006
top instances (detailed route report)          50,383            46,924
standard cell area of the top (um2)            7,248.6           6,959.5
top setup at SS, flow report (ps)              +43.4             +57.2
top hold at FF, flow report (ps)               +4.3              +11.1
top setup at SS, sign-off (ps)                 +53.2             +67.8
top hold at FF, sign-off (ps)                  +4.5              +10.5
flat setup at SS, func (ps)                    +48.33            +55.68
flat hold at FF, func and shift (ps)           +4.26             +9.57
top's own hold in flat timing, FF (ps)         +4.26             +10.33
flat clk insertion delay at SS (limit 595)     390.3             419.9
flat clk skew at SS (limit 100)                31.5              57.3
idle standard-cell power (limit 15%)           10.74%            10.80%
=============================================  ================  ================

Hold buffers count those of the setup repairs too. The flow report is the
detailed route stage's, on extracted parasitics. The sign-off figures are
``signoff run signoff/cre_top.toml --only slack,electrical`` (both passed,
13 and 42 items), and before, the second clean-checkout sign-off, whose layout
and flow were those of ac635e4. The flat figures are ``make
flat-timing-routed``. Flat setup and hold are now set by the slices' own
paths, which did not change, and before they were set by the top's. The clock
tree figures are ``make clock-tree-report`` and the idle power ``make
idle-power`` (standard cells of the top and its slices, 25.37 and 2.72 mW
before, 25.12 and 2.71 mW after). ``make floorplan-check-cre_top`` passed all 6 checks, and ``make
scan-shift-cre_top`` on the two routed netlists shifted through all 12 chains.

The leads raise the latency and the skew. The earliest register is now in the
return stage and the latest clock pin is a slice SRAM, 57.3 ps apart. On the
routed top alone, with its own parasitics, the registers on port paths lay
within 24 ps of the mean at SS and 12 ps at FF. The sign-off measured 17.4 ps
at SS before.

One intermediate build failed the workload in gate simulation, on single bits
of ``wr_data``. Its scan reorder had moved the input of a scan output buffer,
and repair had hung logic on that buffer, whose input was the last flop's
output. The reorder now keeps each chain's last flop and its buffer, and the
final build passed the workload in the idle power runs.

What was not run
----------------

The sign-off's ``clocks`` item, which judges the port skew rule, was not run,
so the figure above is our own measure. No whole sign-off run was made, and
the sign-off's gate simulation and equivalence checks were not run on the new
netlist.

After this run
--------------

The figures above come from the top of commit 44d2a95, before the exchange change. With the exchange change's RTL the strip's centre filled to 70 to 80% at a placement density of 0.60 and the router ended with 3,701 violations there, so the top now places at 0.55 (commit 4f3830b), which routed with none. A trial at 0.50 stopped in the clock tree step: the scan reorder met a chain whose end it could not follow (``invalid command name "NULL"`` in the loop over the chains of ``flow/cre_top/cts.tcl``). We did not pursue it, since 0.55 routes, but the reorder is fragile against a placement that repair changes around a chain's end, and it is listed here as a weakness of the script. The figures of the final layouts are in the record of the netlist freeze.
