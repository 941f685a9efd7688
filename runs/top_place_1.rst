Top placement, 2026-12-19, top netlist e89337942d5e
=====================================================

We took ``cre_top`` through the floorplan, scan swap and stitch, timing-driven
global placement and legalization (``make place-top``), with the four slices
as hardened blocks. Each slice came in as the abstract LEF and the SS timing
view of the placed slice, both written from ``build/cre_slice/pnr/9_legalize.odb``
by ``make views-cre_slice``. The top netlist had sha256 ``e89337942d5e``
(25,975 cells, 10,154 registers). The slice netlist had sha256 ``bdc01c49c992``
(11,262 cells), and the slice placed with 35.88 ps of slack on its own. All
nine top stages took about 35 s.

Timing is at SS with ideal clocks and placement parasitics, under the top SDC
in func mode. It includes the scan flops, the clock gates and the 5% derates
(10% on the SRAMs) that the SDC sets. The slices are timed by their view and
the SRAMs by typical-only views, so every figure here is an estimate.

Design
------

The die is 376.65 x 126.63 um. The strip is 45.90 um tall because the
descriptor queue column sets its height, so its cells sit at 31% density.
The floorplan check passed all six items.

=========================================  ================
Item                                       Count
=========================================  ================
Instances, taps included                   33,089
Scan flops (SDFH)                          10,148
Reset synchronizer flops, not swapped      6
Clock gates, test enable on ``scan_en``    328
Scan chains 8 to 10 on clk                 3,136 to 3,137 flops
Scan chain 11 on hclk                      738 flops
=========================================  ================

Results
-------

::

    worst slack max 21.58
    tns max 0.00
    Design area 29976 um^2 65% utilization.

======================  ===========  ========================================================
Path group              WNS (ps)     Worst path
======================  ===========  ========================================================
asynchronous            21.58        ``hresetn`` to ``u_cdc.u_sync_hreset`` (recovery)
clk                     41.86        ``u_chunk.held[29]`` to ``u_chunk.peer_next[0]``
hclk                    612.99       ``u_cdc.write_gray[0]`` to ``ahb_resp``
path delay (crossings)  501.67       ``u_cdc.storage`` to ``u_desc_queue.out_descriptor``
======================  ===========  ========================================================

TNS is 0 in every group, and global placement alone gave 21.75 ps. The target
of -45 ps is met with room to spare at this stage.

The worst clk path is logic. It passes 25 gates in the chunk tracker, with
571 ps of cell delay against 136 ps of wire over 147 um of net length.

The worst path overall comes from the constraints, not the layout.
``hresetn`` carries an input delay of 900 ps on hclk, and its crossing into
the clk-domain reset synchronizer is bounded by the 909 ps ``set_max_delay``,
which counts that input delay. The synchronizer stands 2.5 um from the pin,
so the path meets, but any distance would cost slack directly. We suggest
that ``hresetn`` be bounded from the pin the way ``rst_n`` is (input delay 0
under the 909 ps bound) when the constraints are next revised.

Paths to and from the slices
----------------------------

These are the top's view of the boundary, with each slice timed by
``cre_slice_ss.lib``.

================================================  ===========  =======
Paths                                             WNS (ps)     Ends
================================================  ===========  =======
Strip registers into slice pins                   296.93       1,140
Slice pins into strip registers                   609.85       512
Top ports into slice pins (``scan_in``)           215.74       8
Slice pins to top ports (``scan_out``)            199.52       8
================================================  ===========  =======

The worst one is the core reset. ``u_core_reset_sync`` drives ``rst_n`` of all
four slices from near the middle of the strip, up to 184 um away, and the path to
``u_slice0`` arrives at 391 ps through an inverter and five buffers. The view asks 196 ps of
setup at ``rst_n``, because inside the slice the reset is not registered at
the pin but goes through the slice's own buffering to 38 flops. The fill and
drain data paths have 600 ps or more to spare.

The slice's ``res_data`` pins are driven by an ``INVx1`` behind each result
flop, which gives a 73 ps slew at the pin. It costs nothing yet, since the
result paths have 610 ps of slack.

Before and after
----------------

Before this run the top read the slice's LEF but no Liberty, so the slice
pins had no arcs and the boundary went untimed. The top now reads the SS view.

===================================  ==============  ==============
Figure                               LEF only        LEF and view
===================================  ==============  ==============
Timed ends                           21,160          22,828
Timed ends at slice input pins       4               1,152
WNS (ps)                             21.58           21.58
===================================  ==============  ==============

The first placement with the current slice lost the rows at both ends of the
slice row, and the floorplan check failed (``u_slice0 leaves the core``). The
slice had grown by one site, which left 16.18 um ends. Once the first slice
moved up to its M5 track and the row shrank to whole sites, 14.04 um was left
beside the halo, and tapcell removed those rows. The outline now keeps one
track and one site in hand beyond the 14 um rule, and the floorplan check
takes the core from the die and the core margin instead of from the rows.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Slice row ends (um)                    16.18           16.59
Die width (um)                         375.84          376.65
Rows after the cut                     299             877
Floorplan check                        1 of 6 failed   all passed
WNS (ps)                               21.58           21.58
=====================================  ==============  ==============

The views are written one corner a session from a copy of the slice SDC
without ``set_driving_cell``. They keep the slice's own 5% derates, and the
top derates the block's arcs by 5% again. On the boundary paths the top still
agrees with flat timing to within 0.6 ps (flat_timing_1).

Not checked
-----------

Hold, the clock tree, routing, the shift mode and the TT and FF corners were
not run at the top. The early sign-off run was not repeated on this DEF. The
picture is ``runs/pictures/cre_top_placed.png``.
