Sign-off after the crossing mends, 2026-12-22, commit 61b547b
=============================================================

We ran ``make signoff RECORD=1`` on the working tree of commit 61b547b, on a machine with 15 cores and 47 GB, from 00:52 to 02:28 UTC. The layouts of that commit had been built in the same folder just before, from an empty build (record :doc:`crossing_mends_1`), so the run found every stage up to date. It signed off all ten configurations in three chains of 4 threads side by side, ran every own check one make at a time beside them, and wrote each configuration's figures to ``runs/signoff.csv``. Its last line was::

    signoff: 86 passed, 0 failed, from 00:52 to 02:28 UTC on 15 cores

The verdicts::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cre_slice_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cre_slice_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cre_slice_portrait_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_portrait_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock was compared in the working tree (``LOCK PASS`` in each run). The record check is not applicable in a ``--record`` run, so this run proves nothing against the earlier rows of ``runs/signoff.csv``, which it replaced. The slices' sign-offs judged the same layouts as release 1.2, with the new testbench, and their timing figures are release 1.2's to the last digit; their power and IR drop moved a little with the bench's workload (the base slice's IR drop from 0.81% to 0.79%).

The slices took 555 to 622 s and the tops 2,112 to 2,326 s, three at a time. The idle power checks took 637 to 1,347 s beside them. The machine's memory in use peaked at 37.5 GB, at 01:11 with three top sign-offs and an idle power run together.

Figures
-------

From the sign-offs' figures and our own checks in the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 0.909 ns
     - 1.15 GHz, 0.869 ns
     - 1.20 GHz, 0.833 ns
     - portrait base
     - portrait 1.15 GHz
   * - setup at SS: slice, top, flat
     - +72.2, +63.8, +55.5 ps
     - +32.2, +32.5, +15.7 ps
     - +28.2, +19.2, +14.3 ps
     - +59.1, +52.8, +46.2 ps
     - +19.1, +18.5, +11.7 ps
   * - hold at FF: slice, top, flat
     - +3.6, +10.1, +9.6 ps
     - +9.2, +10.1, +9.9 ps
     - +9.2, +4.8, +5.5 ps
     - +6.0, +7.2, +8.1 ps
     - +9.1, +7.2, +8.1 ps
   * - clk insertion delay and skew, flat at SS
     - 445.9, 79.9 ps
     - 445.9, 79.9 ps
     - 445.7, 80.0 ps
     - 459.7, 63.0 ps
     - 459.7, 63.0 ps
   * - SLVT share, flat
     - 3.38%
     - 3.37%
     - 3.42%
     - 1.63%
     - 1.63%
   * - idle standard-cell power
     - 10.38%
     - 10.15%
     - 10.03%
     - 9.52%
     - 9.33%
   * - IR drop: slice, top
     - 0.79%, 1.05%
     - 0.84%, 1.10%
     - 0.87%, 1.14%
     - 0.39%, 0.88%
     - 0.41%, 0.92%
   * - touched against the base: slice, top
     - \-
     - 1.17%, 0.00%
     - 1.47%, 0.23%
     - \-
     - 0.88%, 0.00%
   * - power at full load, top
     - 150.7 mW
     - 157.9 mW
     - 162.8 mW
     - 150.4 mW
     - 157.6 mW

Against release 1.2, the landscape top's setup at 0.909 ns moved from +60.8 to +63.8 ps and its flat figure from +55.7 to +55.5 ps, and the flat skew from 64.3 to 79.9 ps, within the 100 ps limit. The portrait top lost setup margin (+62.0 to +52.8 ps at the level, +51.7 to +46.2 ps flat) and hold (+10.6 to +7.2 ps). The 1.20 GHz top's round had fewer paths to mend on the new layout: 112 cells resized and 3 moved in the sign-off's own count of the round alone, against 405 resized before, and the grade's top hold is +4.8 ps at FF. The sign-off's frozen counts of the 1.20 GHz round alone were 9 added and 39 resized at the slice, the same as release 1.2, since the slice is unchanged.

Not covered by this run: it is not a clean checkout and not a release run (``RELEASE=1``), and DRC ran on the windows that the sign-off draws. The SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates.

Clean checkout under the release bars, commit 13fedb1
-----------------------------------------------------

We then cloned commit 13fedb1, which holds the figures of the run above in ``runs/signoff.csv``, into an empty folder beside no other file and ran ``make signoff RELEASE=1`` there, from 02:32 to 04:20 UTC on the same machine. It rebuilt every layout from the RTL in 9 minutes, found all 22 landscape files and all 10 portrait base files byte-identical to ``runs/freeze_landscape.sha256`` and ``runs/freeze_portrait.sha256``, and signed off every configuration with ``--release``, each ``record`` check passing against the committed figures::

    signoff: 86 passed, 0 failed, from 02:32 to 04:20 UTC on 15 cores

All ten verdicts were ``SIGNOFF PASS``, with ``lock`` not applicable, since a clone has no locked copy beside it. The memory in use peaked at 39.1 GB, and ``git status`` in the clone showed no tracked file changed after the run.
