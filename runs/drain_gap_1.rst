Drain of one-beat peer-bound chunks, 2026-12-20, commit 362f85f
================================================================

In the mutant draw of the frozen RTL one mutant of the full draw survived at the top. It holds the compare that lets the next peer-bound chunk be released in the cycle that takes the current one at 0:

.. code-block:: text

   8,all,survived,,"rtl/cre_chunk.sv:206: 'slot_out_number[s] == peer_after' stuck at 0 in
   'slot_out_number[s] == peer_after && cover_take[slot_beats[s]]', in the logic of u_chunk.peer_go"

The next peer-bound chunk then goes one cycle late. A chunk of two or more beats hides that behind the drain, so only back-to-back peer-bound chunks of one beat show a cycle with no write. The interface (section "Staging, release and drain") requires the drain to follow the last beat of a chunk with the next one and no gap, and no bench run checked it for such chunks. The RTL was not changed.

The check
---------

``ooo_peer`` now ends with a phase of one-beat peer-bound descriptors (copies and reduces, result to the peer). In each round the first chunk's A read is held back 600 cycles, so all later chunks are staged and covered by their push credits before the first is ready, and nothing else is in flight. The round first checks that setup (every later chunk ready and credited before the first, request credits held throughout the drain) and fails as a setup fault if it does not hold. It then checks that the first chunk is written 12 cycles (``L``) after its ready cycle and each later one in the next cycle.

The sign-off's mutant breaks the compare in one unrolled copy only, and in its model that copy is slot 22, in the incoming ring. A first version with twelve chunks in the local ring never reached that slot and let the mutant survive, although it failed on a copy of the RTL with the compare broken in every slot. The phase therefore runs two rounds of 16 chunks in each ring, with one local-bound copy between them that moves the ring on by one slot, so that every slot of both rings holds a chunk that follows a one-beat chunk.

Runs
----

=====================================================================  ==========================================================
run, commit 362f85f                                                     result
=====================================================================  ==========================================================
``signoff run signoff/cre_top.toml --only bench``                       PASS, 16 of 16 items
``signoff run signoff/cre_slice.toml --only bench``                     PASS, 14 of 14 items (its runs include ``ooo_peer``)
``signoff run signoff/cre_top_eco.toml --only bench``                   PASS, 16 of 16 items
the top's bench with the compare at 0 in every slot (scratch copy)      FAIL in ``ooo_peer`` alone, 67 errors
``signoff run signoff/cre_top.toml --only mutants``                     PASS, 30 of 30 all, 17 of 20 control
=====================================================================  ==========================================================

The failure on the scratch copy::

   BENCH FAIL ooo_peer: 67 errors, first: one-beat peer chunks, local ring: chunk 1 of the round
   written in cycle 3427, 1 idle cycles after chunk 0, all staged and credited

and on mutant 8 in the sign-off's draw (its run 8 log)::

   one-beat peer chunks, incoming ring: chunk 2 of the round written in cycle 5022, 1 idle cycles
   after chunk 1, all staged and credited

The setup check was seen to fail on the twelve-chunk version (commit eec467e) with the late read taken out in a scratch copy (``chunk 1 ready in cycle ..., not before the first ...``).

Every figure that the bench prints is unchanged against ``runs/signoff.csv`` in the three bench runs above (staged 100, peer copy 92, ``bench_cycles`` 15965 at the base and 15736 at 0.869 ns). ``ooo_peer`` now takes 5 us of simulated time against its 40 us limit. Beyond the sign-off's seed, ``ooo_peer`` passed at seeds 1 to 60 with random reset at both 0.909 and 0.869 ns.

The survivors of the draw are now 97 and 98, which only keep a clock running longer, and 100, which changes no output (RTL freeze record). Gate-level simulation and coverage were not run in these runs. They run in the whole sign-offs of the release 1.0 run.
