Flat timing of the placed levels, 2026-12-19, top netlist e89337942d5e
========================================================================

This run times the placed top and its four slices as one design, so that the
paths across the slice boundary are seen with the slice's own cells and wires
instead of its timing view. It came from the placed top of top_place_1
(``9_legalize.def`` sha256 ``f4eaf2e1afc0``) and the placed slice
(``9_legalize.def`` sha256 ``f413043b4932``, netlist ``bdc01c49c992``).

``make flat-timing`` writes each level's placed netlist, placement-estimated
parasitics and own slack from its database (``flow/placed_netlist.tcl``), then
reads both netlists in one session of the layout tool (``flow/flat_timing.tcl``).
The top's SPEF is read once and the slice's once for each of ``u_slice0`` to
``u_slice3`` with ``read_spef -path``. The constraints are the top SDC in func
mode at SS, with ideal clocks. The whole run takes about 10 s.

Results
-------

Each figure is over the worst path to each end. Paths between top and slice
registers are split by direction, and the slice's scan pins, which run to
top-level ports, are counted apart.

===============================================  ===========  ===========  =======
Paths                                            WNS (ps)     TNS (ps)     Ends
===============================================  ===========  ===========  =======
Whole design                                     21.58        0            44,412
Strip registers into slice registers             296.92       0            1,276
Slice result registers into strip registers      610.17       0            512
Top ports into slice registers (``scan_in``)     216.32       0            8
Slice registers to top ports (``scan_out``)      199.53       0            8
Within the top                                   21.58        0            20,832
Within the slices                                35.88        0            21,008
Top on its own, with the slice view              21.58        0
Slice on its own                                 35.88        0
===============================================  ===========  ===========  =======

::

    flat           setup WNS    21.58 ps
    top_to_slice   setup WNS   296.92 ps
    slice_to_top   setup WNS   610.17 ps
    within_slices  setup WNS    35.88 ps

Every level meets the -45 ps target at placement, and so do the boundary
paths in the flat design. The slack within the slices equals the slice's own
to the picosecond, which shows that the slice's parasitics were read in full
at each placement.

By slice pin group, the worst boundary paths are:

=================  ===========  ======================================================
Pins               WNS (ps)     Worst end
=================  ===========  ======================================================
``fill_a_*``       607.24       ``u_slice2/fill_a_data_q[125]``
``fill_b_*``       601.95       ``u_slice2/fill_b_data_q[20]``
``drain_*``        672.28       ``u_slice0/drain_valid_q``
``rst_n``          296.92       ``u_slice0/g_lane[3].u_lane.stage_valid[1]``
``res_*``          610.17       ``g_column[1].result_data[89]``
=================  ===========  ======================================================

The reset is the only path between registers of the two levels with less
than 600 ps of slack. Unlike the other
slice inputs, ``rst_n`` is not registered at the slice's pin. It goes straight
to the synchronous reset of 38 flops in each slice, so the path runs from the
top's reset synchronizer near the middle of the strip, across up to 184 um, and
on through the slice's own reset buffering. It meets with 297 ps now, but
once the clock tree is built it will also carry the skew between the strip
and the farthest slice. We propose a reset register at each slice's ``rst_n``
pin, or one in the strip below each slice. Both are RTL changes, which we
leave to the RTL owner.

Flat against the top's view
---------------------------

The top, timed with the slice's SS view, agrees with flat timing to within
0.6 ps on every boundary figure.

===============================================  ==============  ==============
Paths (WNS, ps)                                  Top with view   Flat
===============================================  ==============  ==============
Strip registers into slice pins                  296.93          296.92
Slice pins into strip registers                  609.85          610.17
Top ports into slice pins                        215.74          216.32
Slice pins to top ports                          199.52          199.53
===============================================  ==============  ==============

The view keeps the slice's own 5% derates and the top SDC derates the block's
arcs by 5% again, which accounts for most of the difference.

The check
---------

The script stops with a non-zero exit on a missing input and on any failed
command. It also counts the drivers left without parasitics, which must not
exceed what the levels have on their own (constant nets under case analysis,
ideal clock nets behind the clock gates, and unloaded outputs). This run had
3,535 against the 3,547 allowed. We fed it two bad inputs to see it fail:

===============================================  ==========================================================
Input                                            Outcome
===============================================  ==========================================================
Slice SPEF missing                               ``missing build/flat/bad/cre_slice.spef``, exit 1
Slice SPEF with every net renamed                ``49539 drivers without parasitics, more than the 3547``, exit 1
===============================================  ==========================================================

Not checked
-----------

Hold, the shift mode and the TT and FF corners were not run flat. The clocks
are ideal, so the skew between the strip, the slices and the SRAMs, which will
matter most on the reset and result paths, is not yet in these figures. The
parasitics are placement estimates and the SRAMs are timed by typical-only
views, so all figures are estimates.
