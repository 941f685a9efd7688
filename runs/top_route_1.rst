Routed top, 2026-12-20, top netlist 8826a0c7411d
==================================================

We rebuilt both levels from synthesis to GDS with make, the slice first
(``make final-cre_slice views-cre_slice``, about 65 s with synthesis) and then
the top (``make synth-top final-cre_top``, about 3 min). We built the top
five times. The first build showed a second router fault, and the later ones
sign-off faults at the ports, all described below. The last build
took the RTL of commit e9b214f, with the drain's replay of writes, the hclk
register in front of the ``hresetn`` crossing and the strip's root clock gate. The netlists had sha256 ``8826a0c7411d`` (top, 27,703 cells) and
``e2c1b4cc5b5f`` (slice, 11,579 cells). The routed DEFs had ``24e7c41eb489``
(top) and ``0ccc7c0f0248`` (slice).

The router violation
--------------------

The previous top run ended with one marker, which the routing check of the
sign-off does not allow::

    violation type: Metal Spacing
        srcs: net:_10464_ inst:u_desc_queue.u_desc_low.u_macro
        bbox = (18.0460, 22.9920) - (18.0700, 23.0400) on Layer M4

Net ``_10464_`` is ``rd_out[0]`` of the upper descriptor queue half, not of the
lower one. The two ``fakeram7_128x64`` halves were stacked with no gap, so the
upper half started at y = 22.992 um, exactly where the lower half ends. Its
lowest pin (``rd_out[0]``, 48 to 72 nm above the macro's origin) then sat 48 nm
above the lower half's M4 obstruction, which covers the whole macro. That
obstruction counts as wide metal, and M4 asks 72 nm between wide and minimum
width metal. The mirroring and the supply bar copy had nothing to do with it.

We now leave ``queue_gap`` (0.096 um, two M4 tracks) between the halves, and
the outline adds it to the height of the queue column. A gap of one track was
tried first. It moved the pin clear, but then the two obstructions stood 48 nm
apart and broke the same rule along the whole width of the macro.

A second fault came with the new slice. The slice netlist grew by one site in
width (76.518 to 76.572 um), which moved every slice 48 nm to the east, and
the router then marked 14 M6 spacing faults on the west edge of ``u_slice1``,
one for each VDD strap of the channel::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_slice1
        bbox = (106.2220, 50.7030) - (106.2720, 50.9910) on Layer M6

The grid cut the channel's M6 straps at the slice edge and trimmed each back
to its last via, which here was the M7 strap that ends at x = 106.222 um. That
left 50 nm against the slice's M6 obstruction, where wide M6 needs 72 nm. The
slice grid now has a halo of 0.54 um, so a strap always stops well clear of
the slice. The slices are joined from the M7 straps alone, as before.
On the west edge of ``u_slice1`` the cut now falls inside an M7 strap, and the
grid reports ``PDN-0110`` (no via inserted) for these 14 straps. Each is still
joined through the next M7 strap along it. Eight more such warnings, between
M5 and M6 over the descriptor queue, were there before.

Port buffers
------------

A sign-off run of ``slack``, ``clocks`` and ``electrical`` on the second build
passed slack and failed one electrical item::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: ahb_rdata[12],
        ahb_rdata[16], ahb_rdata[18], ahb_rdata[19], ahb_rdata[21] and 5 more

Input ports get their own buffer after placement, but output ports relied on
the buffers from synthesis, and timing repair removes buffers that it finds of
no use. Several ``ahb_rdata`` bits were left on an ``AO221x2`` or a ``NAND2x2``.
Once the outputs were buffered, the next run found ``rst_n`` on the data pin
of ``u_cdc.u_sync_core_ready.first_stage``, which repair had moved off the
port buffer. The global route stage now checks every port after its last
repair, before the incremental route. Logic on an input port and any driver
of an output port other than a buffer or an inverter get a ``BUFx4`` between
them and the port. The port keeps its net, so the netlist needs no
``assign``. In the last build this buffered 7 ports at the top and none in
the slice.

On the last build both items pass::

    PASS  electrical   13 of 13 items passed, 195 s
    PASS  slack        42 of 42 items passed, 196 s
    figures: period_ns=0.909 setup_slack_ns=0.087623 hold_slack_ns=0.006842

The ``clocks`` item of the first run had not finished when our 30 minute
limit stopped it. Its port audit at func SS was still writing, so the later
runs left it out.

Results
-------

Setup and hold are in ps, from the stage reports. Each stage times both
corners in one session, in func mode. Overflow is that of the final global
route, and the instance count is taken before filler.

``cre_slice``:

===================  ========  ========  =======  =======  ========  ==========  ===========  ============
Stage                Setup SS  Setup FF  Hold SS  Hold FF  Overflow  Violations  Instances    Area (um2)
===================  ========  ========  =======  =======  ========  ==========  ===========  ============
Legal placement      +65.8     \-        \-       \-       \-        \-          \-           3,003
Clock tree           +55.6     +228.0    +23.8    +10.0    \-        \-          14,225       3,129
Global route         +52.6     +232.0    +23.0    +9.3     0         \-          14,457       3,150
Detailed route       +55.7     +231.1    +13.5    +3.2     0         0           14,457       3,150
===================  ========  ========  =======  =======  ========  ==========  ===========  ============

``cre_top``:

===================  ========  ========  =======  =======  ========  ==========  ===========  ============
Stage                Setup SS  Setup FF  Hold SS  Hold FF  Overflow  Violations  Instances    Area (um2)
===================  ========  ========  =======  =======  ========  ==========  ===========  ============
Legal placement      +41.9     \-        \-       \-       \-        \-          \-           30,308
Clock tree           +60.9     +240.4    -38.4    -38.4    \-        \-          43,835       31,296
Global route         +76.9     +253.8    +26.2    +7.1     0         \-          49,961       31,778
Detailed route       +83.0     +258.3    +26.6    +6.9     0         0           49,961       31,778
===================  ========  ========  =======  =======  ========  ==========  ===========  ============

TNS is 0 in every column but the top's hold after the clock tree (-118.9 ps
at SS, -136.7 ps at FF). Antenna and wiring checks found nothing at either
level. The top's die is now 377.73 x 126.63 um, and its strip is 46.27 um
tall.

The top's worst setup path after routing is in clk (+83.0 ps). The ``hresetn``
crossing now starts at an hclk register and is no longer among the worst
paths. The worst path between the clocks is ``u_cdc.storage[1][94]`` into
``u_desc_queue.out_descriptor[94]``, with 345.8 ps to spare under the 909 ps
bound.

The top's hold repair after the clock tree stopped at its buffer limit::

    [INFO RSZ-0046] Found 3788 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7271 buffers

In the second build the worst of these was a register right behind a data
port, ``prx_data[275]`` into ``g_column[2].peer_data[19]`` at -23.2 ps (FF).
The port has a minimum input delay of 0 from the mean clock arrival, and the
register is clocked 30 ps after the mean. We did not sort the other endpoints
by kind. The repair at global route added 2,536 more hold buffers, so about
one in five of the top's instances is a hold buffer. The previous run had
nearly as many after the tree (4,230 endpoints, 6,587 buffers).

The flat clock measurement (``make clock-tree-report``) passes::

    top      9761 pins  min  362.4  mean  376.6  max  392.3  skew   29.8
    slice   10456 pins  min  387.1  mean  395.0  max  413.1  skew   26.0
    all     20217 pins  min  362.4  mean  386.1  max  413.1  skew   50.6
    PASS insertion delay 413.1 ps of 595, skew 50.6 ps of 100

The slice registers now arrive 18 ps later on average than the strip's, which
accounts for most of the skew. The second build, with the same flow but the
earlier strip RTL, had 411.9 ps and 40.1 ps.

Flat timing of the routed levels
--------------------------------

``make flat-timing-routed`` reads the routed netlist of the top and that of the
slice, the top's extracted SPEF once and the slice's once for each of
``u_slice0`` to ``u_slice3`` (``read_spef -path``), with propagated clocks. It
runs one session for each mode and corner, as the sign-off does, and reads
the parasitics again after the constraints, since the port loads are only timed
right then. In the same way each level is also timed alone, the top with the
slice's view of that corner. The summary is ``build/flat/routed/summary.txt``.
The 18 sessions take about 40 s with ``make -j2``.

Worst slack in ps. TNS is 0 everywhere.

======  ======  =====  ========  ============  ============  ==========  ===========
Mode    Corner  Check  Flat      Top to slice  Slice to top  Top alone   Slice alone
======  ======  =====  ========  ============  ============  ==========  ===========
func    SS      setup  55.68     177.80        481.70        82.35       55.68
func    TT      setup  206.28    397.13        618.60        212.67      187.95
func    FF      setup  253.77    517.49        692.90        258.70      231.76
func    SS      hold   26.58     94.73         74.07         26.58       15.19
func    TT      hold   16.19     59.70         45.54         16.19       6.96
func    FF      hold   6.90      37.67         29.59         6.90        3.91
shift   SS      setup  343.76    9268.80       9572.70       349.43      3745.35
shift   TT      setup  495.96    9488.13       9709.60       502.36      3824.35
shift   FF      setup  580.74    9608.49       9783.90       585.66      3868.16
shift   SS      hold   26.58     94.73         74.07         26.58       15.19
shift   TT      hold   16.19     59.70         45.54         16.19       6.96
shift   FF      hold   6.90      37.67         29.59         6.90        3.91
======  ======  =====  ========  ============  ============  ==========  ===========

The flat design meets in every mode and corner. Its worst setup path lies
inside a slice (``g_lane[3]`` of ``u_slice3``), and its worst hold path lies
in the strip, both equal to the level's own figure. The strip's own paths in
the flat run have 76.7 ps of setup slack at SS, 6 ps less than the top timed
alone. We did not trace the difference. One cause may be the port budgets,
which count from the mean clock arrival, and the flat mean includes the
slices' registers.
The slice alone shows less hold slack than the slices do in the flat design,
because its worst hold ends are port paths under the slice's own budgets.
The worst path from top to slice is the core reset, from
``u_core_reset_sync`` to the register at each slice's ``rst_n`` pin, at
177.8 ps. In shift mode setup is bound by the 909 ps bounds on ``rst_n`` and
the crossings, which do not scale with the period. Hold is the same as in func.

The script stops with a non-zero exit on a missing file and on any failed
command, and the summary must hold 18 lines for each mode and corner. We fed
it bad inputs to see it fail:

===============================================  ==========================================================
Input                                            Outcome
===============================================  ==========================================================
Slice SPEF missing                               ``missing build/flat/routed/bad/none.spef``, exit 1
Corner with no cell views (``xx``)               ``missing .../asap7sc7p5t_AO_RVT_XX_nldm_211120.lib.gz``, exit 1
Top SPEF cut after its first net                 ``44455 drivers without parasitics, more than the 71 of the levels alone``, exit 1
Top SPEF with every net renamed                  passed, since the timer matches such nets by their pins
===============================================  ==========================================================

``make flat-timing`` still times the placed levels. It now reads the same
script, with the level figures in one file each.

Before and after
----------------

The previous run came from a snapshot of the stages, not from make.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Router violations                      1               0
Setup WNS at SS (ps)                   -106.2          +83.0
clk setup WNS at SS (ps)               +78.5           +83.0
Hold WNS at SS / FF (ps)               +18.6 / +6.8    +26.6 / +6.9
Flat clock insertion (ps)              384             413.1
Flat clock skew (ps)                   39              50.6
Instances before filler                47,335          49,961
Die width (um)                         376.65          377.73
=====================================  ==============  ==============

Not checked
-----------

No full sign-off was run, and no DRC deck checked the GDS. Of the sign-off
items only slack and electrical were run on the last build, and the clocks
item did not finish on any. The ``PDN-0110`` stubs are
unchecked beyond the router. Hold at FF has 6.9 ps left at the top and 3.9 ps
at the slice alone, less than the margin that flat timing of a block has been
seen to lose elsewhere. The SRAMs are timed by typical-only views under the
10% derate.
