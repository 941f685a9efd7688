Second review of the plan: tests and fixes, 2026-12-20
=====================================================

A second reading of the plan gave six cases, R10 to R15 in the document *Design review*. We first wrote a directed test for each from the document *Interface*, with its new rules already in it, and ran the tests on the design as it stood (commit 01e4bfb, where ``req_done`` was a port and nothing more). Then the top's control units were changed, and the same runs were repeated on commit 513a0a7. The slice was not touched.

=====  ==========================================  =======================================================  ==========
case   run                                         before the fix                                           after
=====  ==========================================  =======================================================  ==========
R10    ``make exchange-plain`` (two engines)       watchdog: 16 pushes waiting, 0 peer credits granted      still hangs
R10    ``make exchange`` (usage rule)              passes, ``exchange_beats_per_100_cycles`` 96             passes
R11    ``order``                                   descriptor 1 started in cycle 169 with descriptor 0's    passes
                                                   writes unreported; ``COMPLETED`` read 2 for 0
R12    ``core_reset``, skew of 2 cycles each way   ``rtn_credit`` at E2+2; 1 credit lost, 7 held            passes
R13    ``peer_copy``, pushes of two descriptors    passes                                                    passes
R14    ``peer_restart``                            push with chunk 13 where chunk 0 was expected             passes
R15    ``workload``, every credit back after 8     95                                                       96
=====  ==========================================  =======================================================  ==========

Every run of the testbench also checks the first credits after reset, so on the old design all 12 runs failed at ``rtn_credit`` in cycle E2+2. The figures of R15 come from the sign-off bench (seed 1). Over the seeds 1 to 8 the figure at a return time of 8 cycles ranges from 94 to 96, and the simulator gives 94. Every write beat lost in the workload's busy windows is a peer-bound chunk waiting for a late read of the chunk before it: with that wait left out, the same run gives 100 (``staged_beats_in_peer_order_per_100_cycles``).

The RTL changes are these.

- ``cre_req`` registers ``req_done`` and counts writes sent and reported, modulo 1024. Nothing from ``req_done`` reaches the issue logic in the same cycle.
- ``cre_seq`` holds ``wait``, ``fence`` and the peer restart until no slot is held and no write is outstanding, and passes completions to ``COMPLETED`` through a four-entry queue that waits for the reports. Op 3 clears both peer numbers, and ``cre_chunk`` clears its copy of the next outgoing number with it.
- A two-bit counter after the core reset synchronizer opens the credit grants at the fourth edge after ``E2``, for ``cre_fill``'s reset grants and ``cre_seq``'s peer credits.

The top grew from 27,703 to 28,485 cells in synthesis (10,647 flip-flops). The two-engine deadlock of R10 is still open and listed in ``signoff/pending``; the Murphi exchange model deadlocks in the same way in its send-first copy and completes under the usage rule. The mutant and coverage checks on the new RTL gave 100% of lines and 99.5% of branches, and 26 of 30 mutants caught in the full draw and 16 of 20 in the control draw.
