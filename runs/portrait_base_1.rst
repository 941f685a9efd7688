Portrait base at 1.10 GHz and its netlist freeze, 2026-12-21
============================================================

The portrait outline's first routed layouts, from the floorplans of :doc:`portrait_trial_1`, were signed off at 1.10 GHz without a change to any layout script. This record gives their sign-off, our own checks on them, the gap between the layout's extraction and the sign-off's, and the hashes at which the portrait base is frozen.

Layouts and sign-off
--------------------

The layouts are those of commit c831087 (``make final-cre_slice_portrait views-cre_slice_portrait final-cre_top_portrait``, 4 threads): the slice took 40 s from its floorplan to GDS and the top 1 min 50 s, and detailed routing ended with no violation at either level. The first whole sign-off of each level passed every check but three that needed the record: the top's design description did not yet list ``cre_slice_portrait`` among its macros (fixed in ``scripts/portrait_design.py``), the top's levels check read the slice's run, which failed for want of a record row, and the record check of each level had no row in ``runs/signoff.csv``. ``signoff run --record`` then wrote the rows on the same layouts, from the working tree of commit 85eb60f:

::

    SIGNOFF PASS cre_slice_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ======================  ======================  ======================  ======================
figure                                     landscape slice         portrait slice          landscape top           portrait top
=========================================  ======================  ======================  ======================  ======================
setup at SS, 909 ps                        +72.2 ps                +59.1 ps                +60.8 ps                +62.0 ps
hold at FF                                 +3.6 ps                 +6.0 ps                 +9.3 ps                 +10.6 ps
die area (goal)                            5,892 um2 (5,900)       5,892 um2 (5,900)       47,832 um2 (47,900)     45,722 um2 (47,900)
power on the workload at SS                30.9 mW                 30.8 mW                 152.4 mW                151.8 mW
static IR drop, VDD and VSS                0.81%, 0.45%            0.39%, 0.39%            1.06%, 1.06%            0.78%, 0.89%
mutants caught, all and control            30/30, 20/20            30/30, 20/20            30/30, 17/20            30/30, 17/20
=========================================  ======================  ======================  ======================  ======================

The landscape figures are release 1.1's. The top's slacks are timed with the portrait slice's views. The portrait top's three control survivors are the landscape block's 97, 98 and 100. The IR drop of the portrait top peaks at 0.89% in slice 0, whose M6 straps the top's M7 straps cross every 5.4 um.

Our own checks
--------------

================================================  ==========================  ==========================
check (make target)                               landscape, release 1.1      portrait base
================================================  ==========================  ==========================
flat timing, func, setup at SS                    +55.7 ps                    +51.7 ps
flat timing, hold at FF                           +7.6 ps                     +9.1 ps
flat timing, every mode and corner                no negative slack in 108    no negative slack in 108
                                                  figures                     figures
clk insertion delay and skew, flat at SS          440.5 ps, 64.3 ps           475.0 ps, 65.4 ps
SLVT share, flat (slice, top)                     3.79% (4.63%, 2.83%)        2.14% (1.57%, 2.77%)
scan                                              12 chains shifted through   12 chains shifted through
floorplan                                         all 6 checks at each level  all 6 checks at each level
view names                                        \-                          18 views, no landscape name
================================================  ==========================  ==========================

The targets are ``flat-timing-portrait``, ``clock-tree-report-portrait``, ``vt-share-cre_slice_portrait``, ``vt-share-cre_top_portrait``, ``scan-shift-cre_slice_portrait``, ``scan-shift-cre_top_portrait``, ``floorplan-check-cre_slice_portrait``, ``floorplan-check-cre_top_portrait`` and ``portrait-names``, run on the layouts of commit c831087. ``make idle-power-portrait`` gave an idle standard-cell power of 9.84% of full load for the whole engine (2.50% for the slices alone), against 15% (landscape 10.74% and 3.59%).

::

    func  ss flat           setup WNS    51.72 ps  TNS      0.00 ps       0 of  46872 ends failing
    func  ff flat           hold  WNS     9.06 ps  TNS      0.00 ps       0 of  46595 ends failing
    all     21088 pins  min  409.5  mean  447.9  max  475.0  skew   65.4
    PASS insertion delay 475.0 ps of 595, skew 65.4 ps of 100

Extraction gap
--------------

The 1.20 GHz rounds set their aim from a gap of about 16 ps between the layout's extraction and the sign-off's at the landscape slice. On the portrait levels, timed alone at 909 ps, the gap is smaller:

========================  =================================  ======================  ======
level                     layout's extraction (flat timing)  sign-off                gap
========================  =================================  ======================  ======
``cre_slice_portrait``    +51.7 ps                           +59.1 ps                7.3 ps
``cre_top_portrait``      +54.5 ps                           +62.0 ps                7.5 ps
========================  =================================  ======================  ======

The layout's figure is the level's own setup slack at SS from ``make flat-timing-portrait`` (``cre_slice_own`` and ``cre_top_own``), read from the parasitics that the layout wrote, and the sign-off's comes from its own extraction. The layout reads low at both levels, so a round that aims at a few ps of slack in the layout's reading keeps that much and more at sign-off. The portrait's 1.15 GHz rounds keep the landscape rounds' aim of 10 ps (:doc:`portrait_eco_1`).

Freeze
------

The portrait base is frozen at commit 85eb60f. From there on the portrait levels' floorplan, pins, macros, power grid and clock tree scripts stay as they are, and its 1.15 GHz revision changes the routed databases only by ECO rounds. ``runs/portrait_freeze.sha256`` holds the sha256 of both levels' renamed synthesized netlists, routed databases, routed netlists, DEFs and parasitics, and ``make portrait-hashes`` compares a build with it (the release run does):

::

    376701684bd9d604e4bff84a61b5d73b564bcf9852146424ba1e858aa121b378  build/cre_slice_portrait/synth/cre_slice_portrait.v
    d0a20aa8b4897320f873cfcd28d603d6fd5a30fa21210564ad88bec8bd803249  build/cre_slice_portrait/pnr/13_finish.odb
    5afc567096da1ba417ae6aad6d5b65a70fac909252a2ff025722f06791feefcd  build/cre_slice_portrait/final/cre_slice_portrait.def
    5e23930091484396f662613b97e16281825487d9e260a82c763d9e840376c5eb  build/cre_top_portrait/synth/cre_top_portrait.v
    99f8aeb9f2a3c810990c398602aa1c219cc1eb81b1c1cb6631bc023236bf54a8  build/cre_top_portrait/pnr/13_finish.odb
    4c0d2d725518bc9f89582e5733b443e65a80e3c720e0776710fe03c7ac6fb3f4  build/cre_top_portrait/final/cre_top_portrait.def

(six of its ten lines). The renamed netlists were proved equivalent to the frozen landscape ones (``make rename-equiv-cre_slice_portrait rename-equiv-cre_top_portrait``).

Pictures
--------

.. image:: pictures/cre_top_portrait_routed.png
   :width: 25%

.. image:: pictures/cre_slice_portrait_routed.png
   :width: 45%

Drawn by ``make picture-routed-cre_top_portrait`` and ``make picture-routed-cre_slice_portrait``. At the top, the strip's M5 and M7 runs go north and south beside the column, and the wires into each slice cross the channel at its east side. In the slice, the pins' wires cross the B pair on M6 (light blue).

Not checked here: the SRAMs have typical-only views, so their paths, power and the IR drop are estimates; DRC ran on the windows that the command draws; LVS traced metal and vias without device extraction.
