Release 1.1, 2026-12-20, commit 3766ed2
=======================================

We cloned commit 3766ed2 into an empty folder and ran ``make signoff RELEASE=1`` with 4 threads, from 21:27 to 23:29 UTC, in one go. The run rebuilt both levels from the RTL to GDS, ran ``signoff run --release`` on the base configurations, ran our own target checks, built the 1.15 GHz ECO revision on the routed databases and the 1.20 GHz grade on the ECO revision's (the rounds, their touched counts and equivalence proofs), ran ``signoff run --release`` on the four configurations of the two ECO revisions, and ran our own checks at 0.869 and 0.833 ns. The three idle power checks ran beside the sign-offs. All 48 steps passed.

Every release run compared its figures with ``runs/signoff.csv`` (the ``record`` check) and passed, so the figures there, written by earlier runs, stand for this one. A release run can't write that file.

Verdicts
--------

::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock is not compared in a clean clone, which has no locked copy beside it. ``signoff lock`` in the working tree at this commit gave ``LOCK PASS`` (0 of 19 locked files missing or changed, the testbench included, and no pending row off the locked list).

Figures
-------

The base and ECO figures are those of release 1.0 (:doc:`release_1_0`), to the last digit that the reports give.

=======================================  ==============  ==============  ==============  ==============  ================  ================
figure                                   ``cre_slice``   ``cre_top``     ``cre_slice_``  ``cre_top_``    ``cre_slice_``    ``cre_top_``
                                                                         ``eco``         ``eco``         ``1200``          ``1200``
=======================================  ==============  ==============  ==============  ==============  ================  ================
period                                   0.909 ns        0.909 ns        0.869 ns        0.869 ns        0.833 ns          0.833 ns
setup slack at SS                        +72.2 ps        +60.8 ps        +32.2 ps        +36.8 ps        +28.2 ps          +14.3 ps
hold slack at FF                         +3.6 ps         +9.3 ps         +9.2 ps         +9.3 ps         +9.2 ps           +9.3 ps
IR drop, VDD and VSS                     0.81%, 0.45%    1.06%, 1.06%    0.84%, 0.47%    1.10%, 1.10%    0.88%, 0.49%      1.14%, 1.13%
power on the workload at SS              30.9 mW         152.4 mW        32.0 mW         158.2 mW        33.1 mW           163.3 mW
staged beats per ns (goal)               \-              \-              \-              1.151 (1.092)   \-                1.200 (1.139)
mutants caught, all and control          30/30, 20/20    30/30, 17/20    30/30, 20/20    30/30, 17/20    30/30, 20/20      29/30, 17/20
coverage, lines and branches             100%, 100%      100%, 99.3%     100%, 100%      100%, 99.3%     100%, 100%        100%, 99.3%
counts: added, removed, resized, moved   \-              \-              63, 0, 11, 0    0, 0, 0         72, 0, 50, 0      5, 0, 405, 0
=======================================  ==============  ==============  ==============  ==============  ================  ================

The counts are the sign-off's frozen check against the base. The tops' slacks are timed with the slice's views of the same revision. The ECO top is signed off with ``-D frozen=netlist``, since its round changed nothing, and its frozen check gives no moved count. The grade's round alone, counted by the same check against the ECO revision (``make eco-frozen-round-1200-LEVEL``), added 9 cells and resized 39 at the slice, and added 5 and resized 405 at the top, with none removed or moved. The top's mutant survivor of the full draw in the grade, mutant 27, is described in :doc:`eco_1200_1`.

The grade's DEFs, netlists and parasitics that this run built are byte-identical to those of the rounds' record (:doc:`eco_1200_1`).

Own checks
----------

=========================================  ========================  ========================  ========================
check                                      base, 0.909 ns            ECO revision, 0.869 ns    1.20 GHz grade, 0.833 ns
=========================================  ========================  ========================  ========================
flat timing, func, setup at SS             +55.7 ps                  +15.7 ps                  +10.9 ps
flat timing, hold at FF                    +7.6 ps                   +7.6 ps                   +7.6 ps
clk insertion delay and skew, flat at SS   440.5 ps, 64.3 ps         440.5 ps, 64.3 ps         440.6 ps, 64.2 ps
SLVT share, flat                           3.79%                     3.78%                     4.14%
idle standard-cell power                   10.74% (slices 3.59%)     10.42% (slices 3.38%)     10.47% (slices 3.31%)
scan                                       12 chains shifted         12 chains shifted         12 chains shifted
                                           through                   through                   through
touched share against the base             \-                        slice 1.17%, top 0.00%    slice 1.47%, top 0.86%
equivalence with the base netlist          \-                        both EQUIVALENT           both EQUIVALENT
four-state reset                           no unknown output         RTL unchanged             RTL unchanged
floorplan                                  all 6 checks at each      unchanged                 unchanged
                                           level
=========================================  ========================  ========================  ========================

Flat timing passed in both modes at every corner for each revision (no negative slack in 108 figures each). The checks that must be seen to fail on a bad input did so in this run: the idle power check on its four bad cases, and the flat timing check on a report with a missed hold.

Hand-off
--------

``make handoff`` then ran in the same folder in 29 s and wrote, for the three revisions and both levels, the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, DEF, SDC (with the 0.869 or 0.833 ns SDC beside the base one in the later revisions), the pin order, checked against the committed one for each DEF, and the limits, with the ECO rounds' scripts. The clone's tracked files were unchanged after the run.

What this run leaves out
------------------------

DRC ran on the windows that the command draws, LVS traced metal and vias to the cells' pins without device extraction (the kit has no LVS deck), and the SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates. The Murphi models are outside ``make signoff`` and were not run here (their last run is in the protocol model document). ``make slack-classes`` and the rounds' pictures are not part of ``make signoff``; their figures come from the rounds' record.
