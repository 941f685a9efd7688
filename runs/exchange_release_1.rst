Release of peer-bound chunks across seeds, 2026-12-20, commit ffb868b
=====================================================================

The single-engine testbench was run at simulator seeds 2 to 24 on the first RTL of the exchange (commit 74f07fa). The release assertion in ``cre_chunk``, which checks that a peer-bound chunk taken has push credits for all its beats and that the credits given up are its beats, failed in 8 of 276 runs. We reproduced all eight with ``cre_chunk`` of that commit and the rest of the RTL as in commit ffb868b. They fail at the same times as first seen.

========  ====  ========  =========
run       seed  time      clk cycle
========  ====  ========  =========
workload  11    435 ns    479
workload  12    5953 ns   6549
workload  17    11584 ns  12744
workload  21    1982 ns   2181
workload  22    3854 ns   4240
workload  24    6461 ns   7108
ooo_peer  13    2046 ns   2251
ooo_peer  23    1248 ns   1373
========  ====  ========  =========

Cause
-----

The push count gave up the beats of every held peer-bound slot whose registered number match (``peer_turn``) was set. That match is one cycle late, and a slot given out in the previous cycle still matches with the number of its previous occupant. Local-bound chunks also take the next outgoing number at allocation, so a local-bound occupant can leave a match behind. In workload at seed 11, with probes added to a copy of ``cre_chunk``, the take at 435 ns looked like this::

    peer_next=6 pick_slot=9 pick_beats=2 turn_beats=6 push_stay=56
      slot 0 out_number=8 beats=4 complete=0 allocated in the previous cycle
      slot 9 out_number=6 beats=2 complete=1

Slot 0 had just been given chunk 8 and still matched number 6, so the beats of both slots were ORed into the count. We did not let a run go on past the assertion to watch the lost credits end in a hang.

Fix
---

The fix is in commit ee6c272. The beats given up now come from the one eligible peer-bound chunk (``peer_ready``), which needs ``complete``. ``complete`` is registered from ``held``, and a slot is free when it is given out, so a slot can't be complete in the cycle after its allocation. By then its number match has caught up. The release and the credit update stay in the same cycle, and no fixed latency changes. Commit ffb868b adds back the check that the beats given up equal the beats of the chunk taken, which commit ee6c272 had dropped. That check is the one that failed on the old RTL.

Simulation
----------

Every bench run of the top (the 12 plusargs of the design file) was run at seeds 1 to 24 on the Verilator bench of ``signoff run --only lock,design,bench``. All 288 passed, the eight runs above included. Across the 24 workload seeds ``staged_beats_per_100_cycles`` ranges from 93 to 97 (93 at seed 23, 94 at seed 4, 95 or more at the others). The old RTL gave 93 to 97 at the 18 seeds where it finished, 93 at seed 23 as well, so the seeds below the target of 95 were there before the fix. The sign-off seed (1) gives 96.

``make exchange exchange-plain exchange-parts exchange-restart exchange-reset exchange-local-b exchange-fails`` passed. The targets take no seed, so we ran all seven again with the seed given to the simulator at 2, 3, 5, 8 and 13. All 35 passed. ``exchange-plain`` now completes, while ``signoff/pending`` and the README still list it as hanging.

Timing
------

Both netlists were synthesized with ``make synth-top`` (the old one with the old ``cre_chunk`` in a separate folder) and taken through legal placement with the top's flow scripts. Figures are at SS with ideal clocks and placement parasitics. The figures at 869 ps time the same placement with that clock and the same 25 ps uncertainty. In the before column only ``cre_chunk`` is from commit 74f07fa.

=================================================  ====================  ====================
figure                                             before (74f07fa)      after (ffb868b)
=================================================  ====================  ====================
synthesis cells, registers                         31,161, 11,401        30,559, 11,370
synthesis estimate at 909 ps                       missed by 4 ps        missed by 7 ps
release registers to ``u_drain.current_valid``     728.1 ps              755.1 ps
slack there at 909 ps / 869 ps                     +114.7 / +74.7        +66.4 / +26.4
worst path to ``u_chunk.peer_go``                  701.4 ps              753.0 ps
slack there at 909 ps / 869 ps                     +154.2 / +114.2       +89.0 / +49.0
worst from ``cre_chunk``'s release registers, 869  +65.6                 +5.0
top WNS, TNS at 909 ps                             +26.2, 0              -24.5, -28.8
=================================================  ====================  ====================

The two estimate misses are at ports (``scan_out`` and ``prx_credit``). The worst internal path of the estimate after the fix runs from ``u_chunk.released[2]`` to ``u_drain.drain_last`` at +11.0 ps. The release path to ``peer_go`` got 52 ps longer and the pick path to the drain 27 ps, both within the 869 ps plan. The tightest path from the release registers at 869 ps, ``u_chunk.held[16]`` to ``u_chunk.b_count[53]`` (773.0 ps), is the retirement and was not changed.

The top's negative WNS after the fix is in two paths that do not touch the change::

    u_slice3/scan_out[1] -> scan_out[7]   arrival 726.69  required 702.20  slack -24.49
    req_credit -> u_req.spare[5]          arrival 847.78  required 843.51  slack  -4.27

Both moved with the new placement. Clock tree, routing and the sign-off were not run on this commit, and neither were coverage, mutants or equivalence.
