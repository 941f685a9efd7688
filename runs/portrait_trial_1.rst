Portrait outline, trial of the floorplan
========================================

The portrait outline takes the frozen synthesized netlists under the names ``cre_slice_portrait`` and ``cre_top_portrait`` and lays them out in a 1:3 block, with the four slices in a column on the west side and the strip along the east edge. We judged its floorplan at placement and at global route against the landscape block's layouts at the same stages, before any detailed route was trusted. The landscape figures come from the layouts of the netlist freeze, rebuilt in this session from the same scripts (their routed databases, DEFs, netlists and parasitics came out byte-identical to release 1.1's). The portrait figures come from the first build of commit c831087, whose scripts the later commits did not change for these stages.

Floorplan
---------

The portrait slice keeps the landscape slice's outline, grid and SRAM columns. Its 420 pins stand on the east edge on M4, in the landscape's west-to-east order from south to north, so each lane's fill and result bits sit beside that lane and ``clk`` sits at the middle of the edge. The A pair stands on the west edge, mirrored so that its pins face the lanes, and the B pair faces it from the east side. The B pair stands 2.16 um inside the pin edge, which leaves room for the pins' wires to climb from M4 to M6 before they cross it. Over an SRAM column only M6 runs east and west, so the pins' wires cross the B pair there; the other places for the second pair (beside the A pair, or in the middle) put a column between the lanes and one pair's pins, which costs the SRAM read paths instead of the pin paths.

At the top, the outline is derived from the column. The strip starts as wide as the tag table with 14 um of rows and a halo on both sides (40.68 um) and grows by sites until the column's south end holds the descriptor queue below slice 0 and the strip holds its cells and SRAMs at no more than 54%. That gives a strip of 44.06 um, a core of 120.64 x 368.01 um and a die of 123.34 x 370.71 um (45,721 um2), with the slices 88.944 um apart (channels of 11.99 um). The queue's two SRAMs stand back to back on the south edge: the low half faces west into the rows below slice 0, where the crossing and the AHB-Lite logic sit next to their pins, and the high half faces east into 16 um of rows at the strip's south-east corner. The tag table stands mirrored in the middle of the strip on the channel between slices 1 and 2, facing the request, header and credit pins, with 15 um of rows on its west side and 16 um on its east side. No SRAM stands against the east edge.

Figures
-------

==========================================  ===================  ===================  ===================  ===================
figure                                      landscape slice      portrait slice       landscape top        portrait top
==========================================  ===================  ===================  ===================  ===================
die                                         76.57 x 76.95 um     76.57 x 76.95 um     377.73 x 126.63 um   123.34 x 370.71 um
strip density (54% at most)                 \-                   \-                   34%                  38%
worst setup at SS, placed, before repair    +65.8 ps             +66.4 ps             +78.5 ps             -34.8 ps
worst setup at SS, global route             +52.6 ps             +50.3 ps             +36.9 ps             +51.9 ps
worst hold at FF, global route              +9.3 ps              +8.1 ps              +9.6 ps              +10.5 ps
mean ``clk`` arrival at SS, global route    150.4 ps             152.5 ps             414.6 ps             443.2 ps
routing use at global route                 16.3%                15.3%                12.9%                15.8%
tightest area at global route               80%                  78%                  128%                 119%
share of the die above 100%                 0.0%                 0.0%                 1.0%                 0.2%
wire length at global route                 \-                   100,465 um           431,247 um           464,624 um
router violations after detailed route      0                    0                    0                    0
==========================================  ===================  ===================  ===================  ===================

The placed figures are from ``reports/9_legalize.rpt`` (timing-driven placement and design repair, no timing repair yet, ideal clocks), the global-route figures from ``reports/11_global_route.rpt`` and the router's congestion table in ``logs/11_global_route.log``, after the repair of both stages, which aims 40 ps over the 869 ps period.

The placed portrait top missed by 34.8 ps on four paths, all from ``req_credit`` into the request unit's write counters. These paths have 40% of the period outside and 504 ps of logic inside at placement, against 399 ps in the landscape placement, where the timing-driven placement had left the later gates in SLVT. The clock tree stage's repair closed them, and at global route the portrait top keeps 15 ps more setup slack than the landscape top. Nothing in the floorplan pointed at them: the request unit stands beside its pins on the channel between slices 1 and 2 in both outlines.

The congestion is lower than the landscape top's. The router's tightest spot, 119% of what detailed routing can fill, lies at the tag table's west edge, level with the channel between slices 1 and 2, and 0.2% of the die is above 100% against 1.0% (maps below). The clock reaches the registers 29 ps later than in the landscape top, since the trunk starts above the queue at the south edge and runs north to the middle of the column.

Pictures
--------

.. image:: pictures/cre_slice_portrait_placed.png
   :width: 45%

.. image:: pictures/cre_top_portrait_placed.png
   :width: 20%

Both placed pictures are drawn by ``make picture-cre_slice_portrait`` and ``make picture-cre_top_portrait``. In the slice the staging columns stand on the west and east sides with the lanes between them and the pins on the east edge. At the top the strip's cells fill the column beside the slices, thinner at the north end, with the queue on the south edge and the tag table in the middle.

Decision
--------

Timing at global route is within 3 ps of the landscape slice's and 15 ps better at the top, with less congestion and no overflow, so we took both floorplans to detailed routing as they stand, with no change of settings. Both routed with no violation (:doc:`portrait_base_1`).

Congestion maps
---------------

``make congestion-map-LEVEL`` draws the global route's demand in each 0.57 um routing cell against the tracks of M2 to the level's top routing layer, with the tracks under the macros' obstructions taken out in proportion to the area they cover (``scripts/congestion_map.py``, from the guides that ``flow/guides.tcl`` writes out of the global route's database). Blue is empty, green half full, red full, white over the tracks. Power straps are not taken out, so the map reads a little low everywhere.

========================  ==============  =====================================
level                     busiest cell    cells over their tracks
========================  ==============  =====================================
landscape slice           137%            110 (0.60%)
portrait slice            134%            108 (0.59%)
landscape top             190%            252 (0.17%)
portrait top              164%            197 (0.14%)
========================  ==============  =====================================

.. image:: pictures/cre_top_portrait_congestion.png
   :width: 20%

.. image:: pictures/cre_top_congestion.png
   :width: 75%

In both tops the one hot spot lies where the tag table meets the sequencer and the credit logic: west of the tag table on the channel between slices 1 and 2 in the portrait top, and at the tag table's north corner below the middle of the slice row in the landscape top. The portrait's is smaller. The slices' maps (``runs/pictures/cre_slice_congestion.png`` and ``cre_slice_portrait_congestion.png``) show the same spread of busy cells over the lanes in both outlines.
