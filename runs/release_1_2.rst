Release 1.2 runs, 2026-12-21
============================

Release 1.2 adds the portrait derivative to the landscape block's three revisions, so ``make signoff RELEASE=1`` now rebuilds five layouts of each level and signs off ten configurations. A run that signed them off one after another would no longer fit a session, so the sign-offs run in three chains side by side (landscape base and 1.15 GHz revision, the 1.20 GHz grade, the portrait outline), each slice before its top and each with 4 threads, while our own checks run one make at a time beside them. The layouts are all built first, one make at a time, since the stages share their inputs' hashes.

The third run, of commit a59a115, is the release run: it passed all 85 steps in one run of 2 h 38 min on 15 cores. The first two runs, below it, did not finish and are kept as history.

Third run, commit a59a115: the release run
------------------------------------------

We cloned commit a59a115 into an empty folder on a new machine with 15 cores and 47 GB, without the shared folder, and started ``make signoff RELEASE=1`` at 11:18 UTC. It ended at 13:55 UTC with exit code 0 after 9,470 s, and its last line was:

::

    signoff: 85 passed, 0 failed, from 11:17 to 13:55 UTC on 15 cores

The layouts of every revision of both outlines took 13 minutes. The comparisons with the frozen layouts passed, and the step printed every hash; the portrait base's are:

::

    376701684bd9d604e4bff84a61b5d73b564bcf9852146424ba1e858aa121b378  build/cre_slice_portrait/synth/cre_slice_portrait.v
    d0a20aa8b4897320f873cfcd28d603d6fd5a30fa21210564ad88bec8bd803249  build/cre_slice_portrait/pnr/13_finish.odb
    5c4cfb05d2680fa86d4c90de358611090e5b80f688d4c571f8a68f62acfa4026  build/cre_slice_portrait/final/cre_slice_portrait.v
    5afc567096da1ba417ae6aad6d5b65a70fac909252a2ff025722f06791feefcd  build/cre_slice_portrait/final/cre_slice_portrait.def
    9db31e0e068ce69cf2c0be22ddb0423d9c52b493ef706509219cb225c60945bb  build/cre_slice_portrait/final/cre_slice_portrait.spef
    5e23930091484396f662613b97e16281825487d9e260a82c763d9e840376c5eb  build/cre_top_portrait/synth/cre_top_portrait.v
    99f8aeb9f2a3c810990c398602aa1c219cc1eb81b1c1cb6631bc023236bf54a8  build/cre_top_portrait/pnr/13_finish.odb
    38d0b6434cf481518a6fffa6350e0d45e06a259c97d1d1e1877b6cf7ac2e0fcb  build/cre_top_portrait/final/cre_top_portrait.v
    4c0d2d725518bc9f89582e5733b443e65a80e3c720e0776710fe03c7ac6fb3f4  build/cre_top_portrait/final/cre_top_portrait.def
    a1eeb7a86d839180e5275bee2c742cff4767a4068d8905df540bd548d926d7c9  build/cre_top_portrait/final/cre_top_portrait.spef
    PASS 10 files byte-identical to the portrait freeze
    PASS 22 files byte-identical to release 1.1
    the layout comparison failed on the changed hash, as it must

The 22 landscape hashes, which the run printed as well, are those of ``runs/release_1_1_layouts.sha256``.

All ten sign-offs passed under the release bars, each comparing its figures with ``runs/signoff.csv`` (``record``: every recorded item passed):

::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cre_slice_portrait_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cre_top_portrait_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The 1.15 GHz round changed nothing at either top and wrote the base's DEF again, so the script signed off both 1.15 GHz tops with the ``frozen`` check holding every cell and connection to the base's routed netlist (``signoff/cre_top_eco_frozen_netlist.toml``, ``signoff/cre_top_portrait_eco_frozen_netlist.toml``). The slices took 811 to 907 s and the tops 3,268 to 3,566 s, three at a time; the idle power checks, which wait for their slices' reports, took 979 to 2,225 s beside them. The 1.20 GHz grade's round alone counted 9 added and 39 resized cells at the slice and 5 added and 405 resized at the top in the sign-off's ``frozen`` check.

The portrait figures of the run, from the sign-off's figures line of each configuration and from our own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cre_slice_portrait``
     - ``cre_top_portrait``
     - ``cre_slice_portrait_eco``
     - ``cre_top_portrait_eco``
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - period
     - 0.909 ns
     - 0.909 ns
     - 0.869 ns
     - 0.869 ns
   * - setup at SS, level / flat
     - +59.1 ps / \-
     - +62.0 ps / +51.7 ps
     - +19.1 ps / \-
     - +22.0 ps / +11.7 ps
   * - hold at FF, level / flat
     - +6.0 ps / \-
     - +10.6 ps / +9.1 ps
     - +9.1 ps / \-
     - +10.6 ps / +9.1 ps
   * - clk insertion delay and skew, flat at SS
     - \-
     - 475.0 ps, 65.4 ps
     - \-
     - 475.0 ps, 65.5 ps
   * - SLVT share
     - 1.57%
     - 2.77% (flat 2.14%)
     - 1.56%
     - 2.77% (flat 2.14%)
   * - idle standard-cell power, of full load
     - 2.50% (slices alone)
     - 9.84%
     - 2.36% (slices alone)
     - 9.56%
   * - static IR drop, worse rail
     - 0.39%
     - 0.89%
     - 0.41%
     - 0.92%
   * - power at full load
     - 30.8 mW
     - 151.8 mW
     - 31.9 mW
     - 157.5 mW
   * - die area
     - 5,892 um2
     - 45,722 um2
     - 5,892 um2
     - 45,722 um2
   * - touched by the 1.15 GHz round
     - \-
     - \-
     - 0.88% of all instances (0.48% of cells and macros)
     - 0.00%
   * - staged beats a ns
     - \-
     - \-
     - \-
     - 1.1507

Flat timing and the clock tree are judged at the top, with the four slices' netlists and parasitics under it. The portrait floorplan check passed at both levels (slice utilization 54.6%; at the top every channel along the column within 12 um, and the routed DEF places the slices at a pitch of 88.944 um, which leaves channels of 11.99 um) and failed, as it must, on the column with slice 2 moved 2 um north. The renamed netlists were proved equal to the frozen ones at both levels, the name check found no ``cre_slice`` or ``cre_top`` in the 18 portrait views and failed on the test view that holds one, and all 12 scan chains shifted in every revision of both outlines. The 1.20 GHz top's mutants check caught 30 of 30 (17 of 20 in the control draw, 85%); coverage at the portrait top was 100% of lines and 99.3% of branches.

Every figure above equals the one that the ``--record`` sign-offs and our own checks gave on the layouts of the portrait freeze (:doc:`portrait_base_1`, :doc:`portrait_eco_1`), and every landscape figure equals release 1.1's.

After the run, ``make handoff`` in the same clone wrote the hand-off folders of all five revisions in 9 s, and ``git status`` then showed no tracked file changed; only the two logs that we wrote beside the run were new.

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
