Own checks of the ECO revision, trial on the current top, 2026-12-20
====================================================================

We ran our own target checks on the ECO revision for the first time, with the make targets of commit d8f0ca4. The slice is the signed-off round of the record of the slice's ECO round. The top is a trial: its base was rebuilt from the sources of commit cdc2355, whose detailed routing still leaves 3,373 router violations in the strip's centre while the top's placement settings are being changed, and its round ran on that base with the slice's ECO views. So the slice figures below stand, and every top and flat figure is a trial figure that the final top will replace.

Every check passed. The scripts are the base's, run again on the rounds' layouts with the 869 ps constraints (``make eco-checks``). Each has been seen to fail on a bad input (``make flat-timing-fails``, ``scan-shift-fails``, ``vt-share-fails``, ``clock-tree-report-fails``, ``idle-power-fails``).

===================================  ======================================================  ==========
target                               measured                                                limit
===================================  ======================================================  ==========
clk insertion delay, flat at SS      389.2 to 458.3 ps over 21,088 clock pins                595 ps
clk skew, flat at SS                 69.1 ps (top 69.1, inside the slices 27.1)              100 ps
SLVT share, flat (top + 4 slices)    3.49% of 103,161 cells                                  28%
SLVT share, slice and top alone      4.61% and 2.24%                                         28%
idle standard-cell power             10.05% of full load at SS and 0.869 ns (slice 3.38%)    15%
scan chains                          12, each shifted through (739 to 3,542 flops)           \-
===================================  ======================================================  ==========

Flat timing (``make flat-timing-eco``) reads the top's ECO netlist once and the slice's four times, each with the parasitics that its round extracted:

=============  ============  ===========  ==================  ==================
mode, corner   setup WNS     hold WNS     top to slice setup  slice to top setup
=============  ============  ===========  ==================  ==================
func, SS       +15.7 ps      +28.3 ps     +130.7 ps           +424.7 ps
func, TT       +165.0 ps     +16.4 ps     +357.0 ps           +570.0 ps
func, FF       +219.4 ps     +9.9 ps      +482.5 ps           +648.3 ps
shift, SS      +317.4 ps     +28.3 ps     \-                  \-
shift, FF      +543.6 ps     +9.9 ps      \-                  \-
=============  ============  ===========  ==================  ==================

TNS is 0 in all 108 figures. The worst setup path lies inside a slice, as at the slice alone (+15.7 ps by the layout's extraction, against +32.2 ps at the sign-off of the slice's round). The base layouts of the same build, at 909 ps, give +49.95 ps setup at SS and +9.57 ps hold at FF flat (``make flat-timing-routed``, which now fails on any negative figure too).

The flat clock tree at TT and FF (``make clock-tree-corners-eco``) gives 289.4 to 340.1 ps (mean 314.0) and 232.3 to 275.2 ps (mean 251.8). The base of the same build gives 388.6 to 460.2 ps at SS (mean 423.9, skew 71.5), so the round moved the arrivals by less than 2 ps.

The top's round and the frozen check
------------------------------------

The frozen check refuses a start that is the final layout itself, and a round that changes nothing writes the base's DEF again byte for byte, as the first trial at the top did. The top's ECO configuration now takes ``-D frozen=netlist`` for such a round, which holds the round's netlist to the base's routed netlist (ports, netlist, clock tree and logic), so that any added, removed or resized cell or changed connection fails. ``make signoff`` chooses it when ``cmp`` finds the two DEFs equal, and the DEF start with every kind kept otherwise. On the earlier top, whose round left the DEF unchanged, a copy of the configuration with this start and these kinds passed 4 of 4 items with no change (``--only frozen``).

In this trial the round added, removed, resized and moved no cell (``make eco-touched-cre_top``: 0.00%), but the router rewired 1,956 nets around the base's violations, so the DEFs differ and the DEF start applies. ``signoff run signoff/cre_top_eco.toml --only frozen`` passed 6 of 6 items (ports, pins, pin order, outline, logic and clock tree unchanged). The netlist start passed too, 4 of 4.

Not checked
-----------

No whole sign-off was run. The static IR drop of each ECO level comes from the sign-off's ``ir`` check, which gave 0.85% and 0.47% for the slice in its own record and was not run on the trial top. The four-state reset check runs on the RTL, which the ECO leaves unchanged, so the base's run covers both revisions. The SRAMs' typical-only views make the paths through them, the power and the clock figures at the SRAM pins estimates.
