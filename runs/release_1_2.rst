Release 1.2 runs, 2026-12-21
============================

Release 1.2 adds the portrait derivative to the landscape block's three revisions, so ``make signoff RELEASE=1`` now rebuilds five layouts of each level and signs off ten configurations. A run that signed them off one after another would no longer fit a session, so the sign-offs run in three chains side by side (landscape base and 1.15 GHz revision, the 1.20 GHz grade, the portrait outline), each slice before its top and each with 4 threads, while our own checks run one make at a time beside them. The layouts are all built first, one make at a time, since the stages share their inputs' hashes.

First run, commit cc97c93
-------------------------

We cloned commit cc97c93 into an empty folder on a machine with 15 cores and 47 GB and started ``make signoff RELEASE=1`` at 05:45 UTC. The layouts of every revision of both outlines took 12 minutes, and the comparisons with the frozen layouts passed:

::

    PASS 22 files byte-identical to release 1.1
    PASS 10 files byte-identical to the portrait freeze

The 22 landscape files are both levels' synthesized netlists and routed databases, and the routed netlists, DEFs and parasitics of the three revisions (``runs/release_1_1_layouts.sha256``, written from the build of the release 1.1 run). The 10 portrait files are both levels' renamed netlists, routed databases, routed netlists, DEFs and parasitics (``runs/portrait_freeze.sha256``). The step prints every hash, and the comparison failed on a reference with one hash changed, as it must.

Eight of the ten sign-offs then passed under the release bars, each comparing its figures with ``runs/signoff.csv``:

::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_portrait_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The slices took 12 to 13 minutes and the tops 42 minutes each, three at a time. Memory peaked at 44.6 of 47 GB with three top sign-offs and an idle power run together, so three chains are as many as this machine holds. The 1.20 GHz top's mutants check caught 30 of 30 (17 of 20 in the control draw). All own checks passed but one, 73 of 74, among them flat timing, the clock tree, scan, the SLVT share and the idle power of every revision of both outlines but one, the floorplan, name, equivalence and touched checks, and the checks that must fail on a bad input.

The run did not finish, for two reasons:

- The idle power check of the landscape 1.15 GHz revision ran before the slice's ECO sign-off had written its report, which the top's power reads for its four slices, and stopped on the missing file. In the old script the sign-offs ran one after another ahead of it. Commit 715fde3 runs every idle power check last among the own checks, each once its slice's report has been written after the script began.
- We started a second run of 715fde3 beside it at 07:09. The two builds and the leftover builds of earlier runs filled the disk at about 07:12, and both 1.15 GHz tops' sign-offs stopped on the write (``OSError(28, 'No space left on device')``), as did the second run's top layout. We stopped the second run and removed the leftover builds.

Second run, commit 715fde3
--------------------------

We cloned commit 715fde3 into an empty folder and started ``make signoff RELEASE=1`` at 07:21 UTC, with the disk cleared. By 09:10 UTC it had passed 82 of its 85 steps with none failed. They are 72 steps of layouts and own checks, with the landscape layouts again byte-identical to release 1.1's and the portrait base to its freeze, and the idle power checks of the landscape base, the 1.20 GHz grade, the portrait base and the landscape 1.15 GHz revision, the last of which now waited for its slice's report and passed (10.42%). The other ten are steps of the sign-off chains: the grade's two round-alone counts and eight sign-offs under the release bars, the same eight as in the first run:

::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_portrait_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The tops took 50 minutes each this time, three at a time beside the idle power runs. The two 1.15 GHz tops' sign-offs (``cre_top_eco`` and ``cre_top_portrait_eco``, started at 08:52) and the portrait revision's idle power check were still running when the run had to be stopped, so it did not finish and its last three steps are not recorded. Both of those tops passed ``signoff run`` on the same layouts outside a release run (the landscape one in release 1.1, whose layouts these are byte for byte, and the portrait one with ``--record``, :doc:`portrait_eco_1`), but release 1.2 needs one run that passes every step, and that run is open.

What these runs leave out
-------------------------

DRC ran on the windows that the command draws, LVS traced metal and vias to the cells' pins without device extraction (the kit has no LVS deck), and the SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates. The Murphi models, the congestion maps, ``make slack-classes`` and the rounds' pictures are not part of ``make signoff``; their figures come from their own records. The lock is not compared in a clean clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives ``LOCK PASS``.
