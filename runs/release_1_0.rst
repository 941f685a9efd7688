Release 1.0, 2026-12-20, commit dd89a58
=======================================

We cloned commit dd89a58 into an empty folder and ran ``make signoff RELEASE=1`` with 4 threads, from 16:11 to 18:09 UTC, in one go. The run rebuilt both levels from the RTL to GDS, ran ``signoff run --release`` on the base configurations, ran our own target checks, built the 1.15 GHz ECO revision on the routed databases (the rounds, their touched counts and equivalence proofs), ran ``signoff run --release`` on the two ECO configurations, and ran our own checks at 0.869 ns. All 31 steps passed.

Every release run compared its figures with ``runs/signoff.csv`` (the ``record`` check) and passed, so the figures there, written by earlier runs, stand for this one. A release run can't write that file.

Verdicts
--------

::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

In every configuration the gate-level simulation ran each bench run of the configuration (``ooo_peer`` with its new one-beat phase included, :doc:`drain_gap_1`) on the synthesis and final netlists, each from three random initial states and from all ones, and all passed.

The lock is not compared in a clean clone, which has no locked copy beside it. ``signoff lock`` in the working tree at this commit gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

Figures
-------

=======================================  ==================  ==================  ==================  ==================
figure                                   ``cre_slice``       ``cre_top``         ``cre_slice_eco``   ``cre_top_eco``
=======================================  ==================  ==================  ==================  ==================
period                                   0.909 ns            0.909 ns            0.869 ns            0.869 ns
setup slack at SS                        +72.2 ps            +60.8 ps            +32.2 ps            +36.8 ps
hold slack at FF                         +3.6 ps             +9.3 ps             +9.2 ps             +9.3 ps
IR drop, VDD and VSS                     0.81%, 0.45%        1.06%, 1.06%        0.84%, 0.47%        1.10%, 1.10%
power on the workload at SS              30.9 mW             152.4 mW            32.0 mW             158.2 mW
mutants caught, all and control          30/30, 20/20        30/30, 17/20        30/30, 20/20        30/30, 17/20
coverage, lines and branches             100%, 100%          100%, 99.3%         100%, 100%          100%, 99.3%
touched (sign-off: added, resized)       \-                  \-                  63, 11              0, 0
=======================================  ==================  ==================  ==================  ==================

The top's slacks are timed with the slice's views of the same revision. At the ECO slice every frozen item (ports, pins, pin order, outline, logic, clock tree) is unchanged. The top's round changed nothing, because the base top already meets 0.869 ns, so its DEF equals the base's and ``make signoff`` signs it off with ``-D frozen=netlist``, which holds its netlist to the base's cell by cell.

The base netlists, routed databases, DEFs and parasitics that this run built have the sha256 sums of the netlist freeze (:doc:`netlist_freeze`), all ten of them.

Own checks
----------

=========================================  =================================  =================================
check                                      base, 0.909 ns                     ECO revision, 0.869 ns
=========================================  =================================  =================================
flat timing, func, setup at SS             +55.7 ps                           +15.7 ps
flat timing, hold at FF                    +7.6 ps                            +7.6 ps
clk insertion delay and skew, flat at SS   440.5 ps, 64.3 ps                  440.5 ps, 64.3 ps
SLVT share                                 3.79% flat (slice 4.63%,           3.78% flat (slice 4.61%,
                                           top 2.83%)                         top 2.83%)
idle standard-cell power                   10.74% (slices alone 3.59%)        10.42% (slices alone 3.38%)
scan                                       12 chains shifted through          12 chains shifted through
touched share                              \-                                 slice 1.17%, top 0.00%
equivalence with the base netlist          \-                                 both EQUIVALENT
four-state reset                           no unknown output after 443        the RTL is unchanged, so the
                                           cycles and 9 register reads        base's run covers both
floorplan                                  all 6 checks at each level         unchanged
=========================================  =================================  =================================

The checks that must be seen to fail on a bad input did so in this run: the idle power check on its four bad cases, and the flat timing check on a report with a missed hold.

Hand-off
--------

``make handoff`` then ran in the same folder in 26 s and wrote, for both revisions and both levels, the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, DEF, SDC (with the 0.869 ns SDC in the ECO revision), the pin order and the limits, with the ECO scripts beside them. The clone's tracked files were unchanged after the run.

What this run leaves out
------------------------

DRC ran on the windows that the command draws, LVS traced metal and vias to the cells' pins without device extraction (the kit has no LVS deck), and the SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates. The Murphi models are outside ``make signoff`` and were not run here (their last run is in the protocol model document).
