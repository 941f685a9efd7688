Protocol models
===============

The engine keeps its own order between read tags, request and return
credits, chunk slots and the peer stream. None of these is visible to
software, but a slip in any of them loses or corrupts a beat, or stops
both engines of a pair. We checked the protocol in two small Murphi
models before writing the control RTL of the top. The message model
(``model/messages.m``) has the engine, the fabric and the peer sender
exchanging messages. The pipeline model (``model/pipeline.m``) follows
the issue and fill paths of the engine cycle by cycle, with every table
they read and write.

Both models are run by ``make model``, which is not part of CI. It needs
the Rumur model checker (Debian package ``rumur``). The generated C is
compiled with ``-O2 -mcx16`` and every verifier runs with 4 threads under
a limit of five minutes. Outputs and logs go to ``build/model/``. A model
that reports an error, or runs past the limit, fails the target.

Message model
-------------

The engine, the fabric and the peer sender are separate state machines.
The messages are a read issue, a return beat, a peer beat, the grants of
request, return and peer credits, a chunk release, a drain write and a
core reset. Data is carried as the identity of the chunk it belongs to,
so that a beat landing in the wrong slot or entry is seen at once. A
message that the receiving state does not expect is an error, for
example a return for a free tag, a peer beat for a number that is not
mapped, or any beat without a credit.

The model is as small as it can be while requests still collide.

=====================  =======  =================
item                   model    design
=====================  =======  =================
chunk slots            2        32
tags                   2        128
peer chunk numbers     2        32
beats per chunk        2        4
request credits        2        16
return credits         2        8
=====================  =======  =================

Two workloads are checked, each with and without one core reset that
may come at any point.

* A reduce of 5 beats with operand B from the peer and the result to the
  peer. It makes three chunks over two numbers, and the fabric may
  return any A read late (the case of finding R2), so chunks complete
  out of order with their results bound for the peer (finding R1).
* Four descriptors: a 2 beat reduce with a local B and the result to
  the peer, a zero-length descriptor with ``fence``, a 1 beat copy from
  the peer to the peer, and a 1 beat reduce with a local B and ``wait``.
  It switches B from local reads to the peer and back, and covers the
  zero-length fence of finding R8.

After a reset both sides start the same work again. The properties
checked are these.

* Ownership. A tag is either in the free list or owned by exactly one
  read, and the fabric holds a read only for a tag in use. An open
  number maps one held slot, which belongs to a peer chunk with that
  number.
* Data. A staging entry is written once per use and only for the chunk
  that holds its slot. The drain reads only entries written with the
  right chunk's A and B beats.
* Order. Peer-bound writes leave in sequence order.
* Credits. The request credits held, owed by the fabric and reserved by
  the drain never exceed 16 (2 in the model). The fabric's return
  credits match those the engine has granted.
* Progress. No state is without a next step, and from every state every
  descriptor can complete, also after a reset.

Pipeline model
--------------

One rule is one core clock. In every cycle the fabric may return any
outstanding read it has a credit for, the peer may send any beat of its
current chunk it has a credit for, and the fabric may return one request
credit. Everything else follows from the state. The fill path keeps the
timing of the architecture specification, section "Fixed latencies and
loops".

=====  ============================================================
cycle  return and peer fill paths
=====  ============================================================
0      beat at the pins, fabric or peer credit used
1      port register, tag table read address or number map lookup
2      table output, decoded to operand, slot and beat
3, 4   write command towards the slice
5      staging write, counter update, ``rtn_credit`` registered
6      credit seen by the fabric, usable in cycle 7
=====  ============================================================

The tables are the tag free list (a FIFO without a bypass from push to
pop), the tag table, the peer number map, the per-slot A and B counters,
the release queue and the slot ring with its allocation and retire
pointers. Request issue takes one cycle, with the credit counter
updated by the issue, a drain reservation and a returned credit at the
same edge. The drain writes one beat a cycle from credits reserved
before its first read. There are two workloads: the 5 beat reduce with
B from the peer and the result to the peer, and a 3 beat local reduce
to local memory. The sizes are those of the message model.

The checks are that a tag is never issued while its table entry is still
to be read, that no counter update is lost (every counter equals the
number of entries written), that a read return and a peer beat never
meet on one B write port, that a number is never remapped while open,
that the request and return credits are conserved and stay within
their range, and that the work always completes.

Results
-------

Both models pass. These are the figures of one ``make model`` run.

=========  ==========  ============  ========
model      states      rules fired   run time
=========  ==========  ============  ========
messages   13,936      54,330        0.2 s
pipeline   503,383     1,853,498     43 s
=========  ==========  ============  ========

We also ran the message model once with 3 slots, 3 tags and 3 numbers,
which gave 65,924 states and no error. With 3 slots over 2 numbers it
stops at once, because a number is still open when its next chunk gets
a slot. The number check at allocation can therefore be an assertion
only while there are at least as many numbers as slots.

Neither model found a fault in the protocol as specified. To show that
the checks can fail, ``make model`` also builds a copy of each model
with one rule switched off (a constant at the top of the model), and
each copy must report an error. The six counterexamples below come from
these copies. Each becomes a testbench case, whose stimulus is given
after the steps.

**Peer writes released in completion order** (message model, rule
``PEER_RELEASE_IN_ORDER``).

#. Chunk 0 (2 beat reduce, local B, result to the peer) takes slot 0 and
   issues its four reads. Both B beats return, and one A read is held
   back by the fabric.
#. Chunk 1 (1 beat copy from the peer to the peer) takes slot 1, and its
   peer beat arrives at once.
#. Chunk 1 is complete, is released and drains while chunk 0 still waits
   for its A beat, so the peer sees chunk 1 before chunk 0.

Releasing peer-bound chunks in sequence order is the fix. Test: results
to the peer with the fabric holding back the first A read of a
descriptor until later chunks are staged.

**Peer chunk mapped ahead of its slot** (message model, rule
``PEER_MAP_AT_ALLOCATION``).

#. Chunks 0 and 1 take slots 0 and 1 with numbers 0 and 1.
#. The peer sends both B beats of chunk 0, so number 0 closes, while
   chunk 0's A reads are late.
#. Chunk 2 is given number 0 and its credits for slot 0, which chunk 0
   still holds.
#. The peer sends chunk 1, then chunk 2's first beat, which lands in
   chunk 0's slot.

Mapping a number and granting peer credits only when the chunk's own
slot is allocated is the fix. Test: a peer stream of more than 32 chunks
with one early A read held back until the stream has wrapped.

**Ports kept across a core reset** (message model, rule
``PORTS_RESET_WITH_CORE``).

#. Credits are granted after reset release, so the fabric holds 2 return
   credits.
#. ``rst_n`` is asserted alone and the fabric port keeps its credits and
   its outstanding reads.
#. At release the engine grants its return credits again, so the fabric
   holds more credits than the engine has buffers, and an old read can
   return with a tag that is now free.

Resetting the fabric and link port ends with ``rst_n``, and discarding
reads and beats in flight on both sides, is the fix. Test: ``rst_n``
alone with reads outstanding and return credits held by the fabric,
then full traffic from the first cycle after release.

**Zero-length fence never completes** (message model, rule
``ZERO_LENGTH_DONE_AT_DECODE``).

#. A 2 beat reduce is followed by a zero-length descriptor with
   ``fence``.
#. The reduce completes and its slot retires.
#. The zero-length descriptor has no write, so it never completes, and
   the descriptor behind the fence waits forever.

Completing a zero-length descriptor at decode is the fix. Test: a
zero-length descriptor with ``fence`` between two descriptors of
traffic.

**Tag freed when its return arrives** (pipeline model, rule
``TAG_FREED_AFTER_READ``).

#. Tags 0 and 1 are issued for the A beats of chunk 0.
#. The return of tag 0 reaches the port register, and the tag goes back
   to the free list at that edge.
#. In the next cycle tag 0 is issued for chunk 1, and its table write
   lands at the same edge as the table read of the old return.

Freeing a tag at the edge that completes its table read is the fix.
Test: the fabric holds back returns until all 128 tags are in use and
then returns one beat at a time, so that every freed tag is issued again
in the next cycle.

**Counter update split over two cycles** (pipeline model, rule
``COUNTER_UPDATED_AT_WRITE``).

#. The two A reads of one chunk return in consecutive cycles.
#. The second beat samples the slot's A counter in cycle 4 before the
   first beat's increment is written.
#. Both write the same count, the chunk never completes and its slot is
   never freed.

Incrementing a counter at the staging write, from the counter's own
value, is the fix. Test: back-to-back returns for the beats of one
chunk, and in the same cycles peer beats for operand B of the same
slot.

What the models leave out
-------------------------

The pipeline model has no reset, no descriptor sequencing and only one
kind of operand B per workload, so the switch between local and peer B
is checked only in the message model. Its drain writes one beat a cycle
from the cycle after the reservation, so the lane pipeline and the 10
cycle reservation hold are left out. In the message model credit grants
and staging writes are single steps, so the credit loop latency is
checked only in the pipeline model. Neither model has the other engine's
receiving side, so the deadlock of finding R1 is seen as the order check
on peer writes. Address generation, set-base descriptors, the AHB side
and the four slices are not modelled, and staging is one SRAM pair per
operand.

Decisions for the specification
-------------------------------

The models had to settle these points, which the specification must
state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - decision
   * - tag reuse
     - A tag returns to the free list at the edge that completes its
       table read (end of fill cycle 1) and can be issued again from
       cycle 2. The free list has no bypass, so a tag pushed and a tag
       popped in one cycle are different tags.
   * - chunk counters
     - The A and B counters of a slot are separate flops, cleared at
       allocation and incremented at the staging write edge from their
       own value. An A beat and a B beat of one slot can be written in
       the same cycle.
   * - request port priority
     - A drain write goes first, then a drain reservation, then a read.
       While a released chunk waits for its reservation no read is
       issued.
   * - request credit counter
     - The counter takes a read issue, a reservation of one credit per
       beat and a returned ``req_credit`` at the same edge.
   * - read issue order
     - Reads are issued in chunk order, the A beats of a chunk before its
       local B beats.
   * - release tie-breaking
     - At most one chunk is released a cycle, the oldest eligible from
       the retire pointer. A peer-bound chunk is eligible only when it
       is the next in peer sequence order.
   * - peer number check
     - With as many numbers as slots, a number is always closed by the
       time its next chunk gets a slot, so the check at allocation never
       stalls. The RTL keeps the check as an assertion.
   * - peer credit grants
     - Peer credits are granted one a cycle, in allocation order, from
       the cycle after a peer chunk's slot is allocated.
   * - credit grants after reset
     - The engine grants its 8 return credits, and the fabric its 16
       request credits, one a cycle from the first cycle after reset
       release. Nothing held before the reset is returned or granted
       again.
   * - descriptor completion
     - A descriptor completes when the last write of its last chunk has
       been issued, in whatever order its local-bound chunks drained. A
       zero-length descriptor completes at decode.

Departure of the RTL
--------------------

The RTL's drain no longer reserves credits as both models do. It sends each beat without a credit, takes the credit at the port, and replays in order a write that finds none (finding R9 in the document *Design review*). The models were not changed for this, so the replay and the read rule that leaves a credit for every write in the drain are checked by the testbench alone. This is an open weakness.
