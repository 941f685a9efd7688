Clean-checkout sign-off of both revisions, 2026-12-20
=====================================================

We cloned commit e244d69 into an empty folder and ran ``make signoff RECORD=1`` with 4 threads. At this commit ``make signoff`` rebuilds both levels to GDS, signs off each, runs our own target checks, and then builds the 1.15 GHz ECO revision on the routed databases (the rounds, their touched counts and equivalence proofs, the sign-off of each ECO level, and our own checks at 0.869 ns). The base revision passed in full. The two ECO sign-offs failed on one testbench run, which we fixed and ran again on the same build.

Base revision
-------------

::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  goals   die_area_um2 47832 (at most 47900), bench_staged_beats_per_100_cycles 100 (at least 95)
    PASS insertion delay 440.5 ps of 595, skew 64.3 ps of 100
    PASS idle standard-cell power is 10.74% of full load at SS, within the limit of 15%

Every figure of the base equals that of the run on commit 3b00368 (record :doc:`make_signoff_3`), because both runs built byte-identical netlists, DEFs, parasitics and routed databases. This run's four-state reset check passed, with the bench fix of e244d69. The base figures are in that record and in the README, and the lock is compared in the working tree (``LOCK PASS``), since a clone has no locked copy beside it.

ECO revision at 0.869 ns
------------------------

=====================================  ============================  ============================
step                                   ``cre_slice``                 ``cre_top``
=====================================  ============================  ============================
failing paths at 0.869 ns before        none (setup +32.2 ps at SS)   none (setup +28.8 ps at SS in
the round                                                             the flow's report)
round                                  63 hold buffers added, 11     nothing changed
                                       cells resized
touched, own count                     0.54% of cells and macros,    0.00%
                                       1.17% with taps and fillers
touched, sign-off                      cells_added 63, removed 0,    cells_added 0, removed 0, resized 0; netlist, logic and clock tree unchanged
                                       resized 11, moved 0
equivalence with the base netlist      EQUIVALENT                    EQUIVALENT
=====================================  ============================  ============================

The top was already repaired to 0.869 ns with 40 ps of setup margin when it was built, so its round finds nothing to do, and ``make signoff`` signs it off with ``-D frozen=netlist``: its netlist is held to the base's cell by cell, since the frozen check refuses a start that is the final layout itself.

In this run both ECO sign-offs failed on the bench run ``core_reset`` alone (``core reset test found no reads outstanding or no return credits held``). At 0.869 ns the test's traffic was all done before it held the fabric's returns, so its own setup check fired. Commit bdad53e holds the returns from the start of the traffic. The bench then passed at both 0.909 and 0.869 ns, and CI passed on that commit with the mutant and coverage checks. We pulled bdad53e into the clone, which rebuilt nothing, and ran the two ECO sign-offs again with ``--record``:

::

    SIGNOFF PASS cre_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The slice's ECO figures: setup +32.2 ps at SS and hold +9.2 ps at FF, IR drop 0.84% (VDD) and 0.47% (VSS), 32.03 mW on the workload, and every frozen item (ports, pins, pin order, outline, logic, clock tree) unchanged. The top's: setup +36.8 ps at SS with the slice's ECO views and hold +9.3 ps at FF, IR drop 1.10% on both rails, 158.2 mW on the workload, the goals of 0.869 ns and 1.151 staged beats per ns (at least 1.092) met, and the frozen ports, netlist, logic and clock tree unchanged. Its mutant and coverage figures are those of the base's bench with the change to ``core_reset``: 29 of 30 and 17 of 20 caught, 100% of lines and 99.3% of branches.

Our own checks on the ECO layouts ran in the first pass, on the same layouts, and passed:

- flat timing at 0.869 ns, setup and hold in ps:

  =====  ======  ==========  =========
  mode   corner  flat setup  flat hold
  =====  ======  ==========  =========
  func   SS      +15.7       +27.1
  func   TT      +169.0      +16.2
  func   FF      +223.5      +7.6
  shift  SS      +178.0      +27.1
  shift  TT      +373.6      +16.2
  shift  FF      +482.2      +7.6
  =====  ======  ==========  =========

  The worst setup path is inside a slice (the slice's own paths have +15.7 ps flat against +32.2 ps in its sign-off, as seen before in the base), and the top's own have +28.8 ps.
- clock insertion delay flat at SS 376.2 to 440.5 ps, skew 64.3 ps, the same as the base;
- SLVT share 4.61% in the slice and 3.78% flat (top 2.83%);
- scan shifts through all 12 chains of the ECO netlists;
- idle standard-cell power 10.42% of full load at 0.869 ns (2.86 of 27.39 mW), and 3.38% for a slice alone.

The four-state reset check runs on the RTL, which the ECO does not change, so the base's run covers both revisions.

Release bars
------------

After the run we started ``signoff run --release`` on the same build, one configuration at a time, at commit 2ce5939 (documents only since bdad53e):

::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each ``record`` check compared the run's figures with ``runs/signoff.csv`` and passed.

What this run leaves out
------------------------

``signoff run --release`` was not run on ``cre_top_eco``, for lack of time in the session, and the ECO sign-offs were run a second time after a testbench fix rather than within one uninterrupted ``make signoff``. DRC ran on the windows that the command draws, LVS traced metal and vias to the cells' pins without device extraction (the kit has no LVS deck), and the SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates.
