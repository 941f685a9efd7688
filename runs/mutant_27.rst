Mutant 27 of the 1.20 GHz top, 2026-12-21
=========================================

Each lane adds element 0 of a 16-bit pair (or a whole FP32 word) in its wide adder and element 1 in its narrow adder. The narrow adder unpacks each operand into an 11-bit significand, and bit 10 of it is the hidden bit, which is 1 for a normal number and 0 for a zero or a subnormal. In the sign-off's draw, mutant 27 holds that bit of operand B at 1 in lane 0 of slice 3:

.. code-block:: text

   27,all,survived,,"rtl/cre_lane_adder.sv:114: u_slice3.g_lane[0].u_lane.u_narrow.s1_mantissa_b[10] stuck at 1
   (Yosys's $dff, pin Q, bit 10 of 11)"

It survived in the sign-off of the 1.20 GHz grade (:doc:`eco_1200_1`), while the 1.15 GHz revision's sign-off caught it in ``workload``. The draw is the same in both. The work below was done in the working tree on commit 6c3c602, with only the testbench changed.

Cause
-----

The mutant adds the smallest normal value (2\ :sup:`-14` in FP16) to a zero or subnormal B, so it shows only where an FP16 B with exponent field 0 meets an A below about 0.25 (exponent field 12 or less) in that lane. The directed pairs of ``formats`` never put such a B against such an A, and the workload's memory image gives the case in about one FP16 beat of a lane in 460 (one high half in 86 has exponent field 0, and about one in five of those meets a small enough A), so catching it was left to chance. The workload draws each descriptor's format, length and addresses from the same random generator that the fabric and peer models draw their latencies and return order from on ``clk`` edges, while doorbells go out on ``hclk``, so at 0.833 ns against the fixed 2.0 ns ``hclk`` the run draws other descriptors, and none of them brings the case to lane 0 of slice 3.

We traced it with a scratch copy of the scoreboard that printed every narrow-format beat whose B in that lane and element has exponent field 0, in the mutant's own build (seed 1):

======================  ==========================  ==========================================================
period                  beats with such a B          beats where the mutant changes the sum
======================  ==========================  ==========================================================
0.869 ns                25 (18 FP16, 7 BF16)         2: descriptor 111 beat 0, A 0xab9e and B 0x0036 (sum 0xab9c
                                                     for 0xab9e), and descriptor 163 beat 4, A 0x9e74 and B
                                                     0x806a (0x9e86 for 0x9e76)
0.833 ns                26 (12 FP16, 14 BF16)        none, since every FP16 A there has exponent field 15 or more
======================  ==========================  ==========================================================

The two sums at 0.869 ns are the two errors in the 1.15 GHz run's log (``word 12 is 0xab9ca91d, expected 0xab9ea91d``). In BF16 the added 2\ :sup:`-126` shows only against an A that is itself zero or subnormal, which is rarer still. Over seeds 1 to 20, ``workload`` caught the mutant 19 times at 0.909 ns, 18 times at 0.869 ns and 16 times at 0.833 ns, and the old ``formats`` 2 times at each period, in the ordinary data at its end.

The phase
---------

``formats`` now ends with one reduce per format whose pairs set every significand bit of A and of B, the hidden bit included, to 1 and to 0 in turn. The other operand of each pair is a zero, and both sit on the smallest exponent, so the exact sum is the non-zero operand and no bit is lost to alignment or rounding. A stuck significand bit of either operand then changes the sum, and that of the zero operand does too. Element position ``e`` of beat ``j`` holds pair ``(j + e)`` mod the pair count, as in the special sums, so every lane of every slice and both adders of a lane see every pair. The scoreboard checks each written beat against the reference model, as for any other reduce.

For each bit position ``p`` (the fraction width for the hidden bit) there are four pairs. The zero is negative at odd ``p``, so half of the pairs subtract.

=====================================  =====================================
A                                      B
=====================================  =====================================
bit ``p`` set, the others clear        zero
bit ``p`` clear, the others set, < 0   zero
zero                                   bit ``p`` set, the others clear, < 0
zero                                   bit ``p`` clear, the others set
=====================================  =====================================

The hidden bit is set with exponent field 1 and cleared with exponent field 0. This gives 96 pairs (and beats) in FP32, 44 in FP16 and 32 in BF16. FP32 is there for the wide adder's low 13 bits, which the 16-bit formats always leave at 0. On a scratch copy of one lane with a stuck mask on both significand registers of both adders, the pairs caught all 140 stuck-at faults (2 adders, A and B, 24 or 11 bits, at 0 and at 1), and gave no mismatch without a fault.

Runs
----

=================================================================  ==============================  ==============================
run                                                                before                          after
=================================================================  ==============================  ==============================
``signoff run signoff/cre_top_1200.toml --only mutants``           29 of 30 all, 17 of 20          30 of 30 all, 17 of 20
                                                                   control; 27 survived            control; 27 caught in
                                                                   (:doc:`eco_1200_1`)             ``formats``
``signoff run signoff/cre_top_eco.toml --only mutants``            30 of 30 all, 17 of 20          not run
                                                                   control; 27 caught in
                                                                   ``workload``
``formats`` with mutant 27, seeds 1 to 20, at 0.909, 0.869 and     caught at 2 of 20 seeds at      caught at 20 of 20 at each
0.833 ns                                                           each period                     period
``formats`` without a mutant, seeds 1 to 20, random reset, at      not run                         20 of 20 pass at each period
the same three periods
``signoff run signoff/cre_top.toml --only bench,coverage``         not run                         PASS; lines 996 of 996,
                                                                                                   branches 420 of 423
``signoff run signoff/cre_slice.toml --only bench,coverage``       not run                         PASS; lines 209 of 209,
                                                                                                   branches 96 of 96
``signoff run signoff/cre_top_1200.toml --only bench``             PASS (:doc:`eco_1200_1`)        PASS, 16 of 16 items
the 12 bench runs at 0.833 ns, one after another, best of 3        1.27 s                          1.40 s
the same in the mutants' build with no mutant on                   2.23 s                          2.32 s
=================================================================  ==============================  ==============================

The coverage figures are those of the sign-offs in :doc:`eco_1200_1`, with the same three branches not reached. Every figure that the bench prints is unchanged against ``runs/signoff.csv`` for ``cre_top``, ``cre_slice`` and ``cre_top_1200``. ``formats`` now takes 2.3 us of simulated time at 0.909 ns (1.8 us before), against its 40 us watchdog. The failure on mutant 27 (its run log in the after run)::

   ERROR cycle 2288: scoreboard: local write to beat 0x000000040000291: word 12 is 0x83bf0040, expected 0x87bf0040

That beat is the FP16 pair of bit 6 cleared in a negative A against a positive zero in B. With the mutant, the zero becomes 2\ :sup:`-14` and the subtraction loses the hidden bit of the sum. ``formats`` also passed in the team's simulator at 0.833 ns.

The survivors are now 97, 98 and 100 of the control draw, as in release 1.0.

Not checked
-----------

Gate-level simulation, which repeats every run on the netlists, was not run with the new phase, and neither were the whole sign-offs or the release bars. The mutants check ran with the sign-off's own seed only. The benches of ``cre_top_eco``, ``cre_slice_eco`` and ``cre_slice_1200`` were not run through the sign-off, although they use the same testbench, and the direct runs above cover 0.869 ns.
