RTL freeze
==========

The RTL is frozen at commit e9b214f, the root clock gate of the strip's control units. From here on an RTL change needs a reason from a sign-off report, a review or a failing test, and the record of the run that gave it.

At the freeze the testbench's 11 runs pass on the RTL, on the synthesized and the final netlists of the slice (gate simulation in the slice's sign-off), and the sign-off's coverage and mutant checks pass at both levels:

======================  ==================  ==========================================
check                   figure              run
======================  ==================  ==========================================
line coverage           100% (839 of 839)   ``--only coverage`` at ``cre_top``
branch coverage         99.4% (339 of 341)  the same; both misses are below
mutants, all            90% caught          whole sign-off of ``cre_top``
mutants, control        80% caught          the same
======================  ==================  ==========================================

No coverage exclusion is used. The two branches not taken are the ``else`` arms of ``ahb_ready`` in ``cre_ahb`` (lines 60 and 72), which the testbench never drives low while the slave is selected, because it has no second slave on the bus.

Mutants that survive in the whole sign-off of the top (record of its second run), each a known weakness of the testbench:

- A bit of the completion count's synchronizer stuck at 0 (bit 14 of 16). No short run completes 16,384 descriptors.
- The core reset synchronizer's output without its reset, which delays the start of the core reset by one cycle. The testbench checks the outputs only from the third edge after ``rst_n`` falls.
- The count compare that closes a peer chunk number's map entry held at 0. The runs still pass, so the testbench does not see when an entry closes.
- A slice gate's activity counter reset to 1, a slice's operand data register loading every cycle, and two terms of the control gate's busy signal (``read_active`` stuck at 1, ``done_count`` inverted). These only keep a clock running longer, so they show in power and not at the ports.

Change after the freeze
-----------------------

The second review of the plan (findings R11, R12 and R14 in the document *Design review*) gave the reason for one change to the top's control units, with the failing runs recorded in :doc:`review_2`: write-done reports on the new input ``req_done``, credit grants from the fourth edge after the core reset release, and op 3 as a peer restart. The slice's RTL is unchanged. With the testbench's 12 runs, coverage is 100% of lines (910 of 910) and 99.5% of branches (375 of 377, the same two ``else`` arms), and 26 of 30 mutants are caught in the full draw and 16 of 20 in the control draw (``--only mutants,coverage`` at ``cre_top`` on commit a0da8f2). The survivors are the seven listed above (the busy term is now the queue's ``done_pending``) and one more: bit 1 of replay entry 3's beat index inverted, which the starved runs never replay from that entry with a beat above 1.

Testbench after the change
--------------------------

Two of the survivors now fail the testbench, which changed after the clean-checkout sign-off of commit 8f2f9fb and so was not part of it. The outputs are checked for 0 from the second edge after ``rst_n`` falls, in a reset that the test places where ``rtn_credit`` would still be owed, so the late core reset fails ``core_reset``. The ``starve`` run ends with a stream of peer copies and grants just enough request credits for each dropped write to land on a replay entry and beat it has not replayed yet, and it fails unless all 64 pairs were replayed. The interface's core reset paragraph states when the outputs must be 0.

``--only mutants,coverage`` at ``cre_top`` on commit af4bed9 then caught 28 of 30 mutants in the full draw and 16 of 20 in the control draw, with the same draw and the same coverage (910 of 910 lines, 375 of 377 branches). The workload's figures are unchanged.

The slice's own draw had six survivors in the clean-checkout sign-off, all in the lane adder: three on the leading-zero count of the wide path (counts of 12, 15 and 23 read wrong) and two on the infinity terms (an infinite A missed in the narrow path, an infinite B read as a NaN in the wide path), one of them in both draws. The ``formats`` run now adds one reduce a format whose sums give every leading-zero count that a finite sum can give with a normal result (0 to 25 for FP32, 0 to 12 for FP16, 0 to 9 for BF16), infinities of both signs against finite values and the largest finite value, infinities against each other and NaNs, in every slice, lane and path. It prints the kinds it met by lane and format and fails if one is missed. ``--only lock,design,bench,mutants,coverage`` at ``cre_slice`` on commit 1cf9410 then caught 30 of 30 in the full draw and 20 of 20 in the control draw, with the same draw, and coverage stayed at 100% of lines and branches. The top's figures did not change. Counts of 26 and 27 in the wide path come only from an exact zero sum, whose result is 0 whatever the count, so no test can show a fault there.

The longer ``formats`` run also passes on the routed netlists: ``--only gatesim`` with the testbench of commit e4d1226, on the layouts of the clean-checkout sign-off, passed 22 of 22 items at ``cre_slice`` and 24 of 24 at ``cre_top``.

Six survivors remain at the top:

- bit 14 of the completion count's synchronizer stuck at 0, as above;
- the compare that closes a peer chunk number's map entry held at 0. Only two assertions in the sequencer read the map's open bits, and the mutant model leaves assertions out, so nothing at the ports depends on the compare, and the prover timed out on it rather than proving it equivalent;
- the four that only keep a clock running (``read_active`` and ``done_pending`` in the busy term, a slice gate's activity counter reset, slice 0's operand register loading every cycle).

A weakness found while doing this: ``core_reset`` failed at seeds 9 and 11 of the simulator, on commit 8f2f9fb as well, at its own check that reads are outstanding and return credits held when the reset comes, because at those seeds no read was in flight at the fixed cycle where the test held the returns. The test now waits up to 2,000 cycles for that state, and passes at seeds 1 to 16. Seed 1, which the sign-off bench runs, reaches the state at once, so its run is unchanged.

Completion count and the peer number map
----------------------------------------

The ``peer_restart`` run now ends by counting ``COMPLETED`` past 16,384. It writes ``DESC0`` to ``DESC3`` once with a zero-length copy and then rings the doorbell in bursts of 256 transfers, one per ``hclk`` cycle, until 17,408 descriptors have been accepted. A zero-length descriptor completes at decode, so the count follows the doorbells by a few cycles. ``COMPLETED`` is read after each burst, and every reading must move forward from the one before by no more than the doorbells accepted since. A wrong bit of the count then shows as a step back or as a jump past the doorbells. Fewer than 132 descriptors are ever outstanding, so a refused doorbell also fails the run. The usual end of the run then checks ``ISSUED`` and the exact ``COMPLETED``.

We put the count into ``peer_restart`` because the bench already has 12 runs, the most that the sign-off takes, and because it is the one run that the slice's bench does not repeat. The bursts make the run 37 us long instead of 2 us, so its watchdog is 80 us.

With bit 14 of the count's synchronizer stuck at 0, bits 14 to 0 of the count read inverted once it reaches 16,384. The first reading above that gave 16,089 at 16,683 descriptors accepted, and the run failed:

.. code-block:: text

   ERROR 35763.570 ns: COMPLETED reads 16089, taken as 81625, with 16683 descriptors accepted
   BENCH FAIL peer_restart: 2 errors, first: COMPLETED reads 16089, taken as 81625, with 16683 descriptors accepted

The refusal check was seen to fail once on a bench edit that queued 140 four-beat copies with the request credits held ahead of the bursts (``doorbell refused in a burst, with 183 descriptors accepted``). That edit was not kept.

The wrap of the count at 65,536 is not tested. It would need 65,536 doorbells, about 131 us of simulation, which is three times as long as all the other runs together and which gate simulation repeats eight times at the top.

The compare that closes a peer chunk number (``b_count_written == slot_beats[b_written_slot]`` in the chunk counters, which sets ``close_valid``) cannot be caught by any test. The mutant model is read without assertions, and the only reader of the map's open bits is a pair of assertions in the sequencer, so synthesis of that model removes the open bits and the close inputs of the fill unit. What remains of ``close_valid`` in the model has one reader, the chunk counters' busy term ``(held != 32'd0) | close_valid``. ``close_valid`` is 1 only in the cycle after the last B beat of a peer chunk is written to staging, and that chunk's slot is still held then, because a slot is freed only after its chunk's last write has been sent. The term is therefore redundant, and the mutant changes no output for any input that the interface allows. The equivalence proof of the sign-off gave no answer within its time limit, so the mutant counts as a survivor.

A check in the bench that reads the map cannot stand in for this. The sign-off's design check fails a bench that reaches inside the design (item ``bench/inside``), and the mutant model is a single flattened module with the synthesis tool's internal names, in which only the RAM instances keep theirs, so a hierarchical name such as ``dut.u_fill.map_open`` would not even compile in the mutant runs.

======================  ================  ================
figure                  before (ac635e4)  after (4e2885a)
======================  ================  ================
mutants, all            28 of 30          29 of 30
mutants, control        16 of 20          16 of 20
line coverage           910 of 910        910 of 910
branch coverage         375 of 377        375 of 377
simulation of the runs  0.74 s            1.09 s
``peer_restart`` alone  2 us in 0.06 s    37 us in 0.39 s
======================  ================  ================

Both columns come from ``signoff run signoff/cre_top.toml --only lock,design,bench,mutants,coverage``, before on commit ac635e4 and after on commit 4e2885a. The draw was the same 55 mutants, and the only verdict that changed is the completion count's bit, now caught by ``peer_restart``. The simulation time is the sign-off's ``rtl_simulation_s``, the wall time of the 12 runs together. Gate simulation was not run with the longer ``peer_restart``, so its cost at the gate level is not known.

Five survivors remain at the top. The close compare above only removes a redundant term of a clock gate's busy signal, like the four that keep a clock running longer (``read_active`` and ``done_pending`` in the sequencer's busy term, a slice gate's activity counter reset to 1, and slice 0's operand register loading every cycle). These show in power and not at the ports.
