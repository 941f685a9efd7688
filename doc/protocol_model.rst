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
they read and write. The exchange model (``model/exchange.m``) has two
engines pushing data to each other through their slot rings and push
credits.

All three models are run by ``make model``, which is not part of CI. It
needs the Rumur model checker (Debian package ``rumur``). The generated
C is compiled with ``-O2 -mcx16`` and every verifier runs with 4 threads
under a limit of five minutes. Outputs and logs go to ``build/model/``.
A model that reports an error, or runs past the limit, fails the target.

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

All three models pass. These are the figures of one ``make model`` run, except that of the exchange model, which is from its own run with the same settings after the exchange change.

=========  ==========  ============  ========
model      states      rules fired   run time
=========  ==========  ============  ========
messages   13,936      54,330        0.2 s
pipeline   503,383     1,853,498     40 s
exchange   20,911,003  127,261,090   219 s
=========  ==========  ============  ========

We also ran the message model once with 3 slots, 3 tags and 3 numbers,
which gave 65,924 states and no error. With 3 slots over 2 numbers it
stops at once, because a number is still open when its next chunk gets
a slot. The number check at allocation can therefore be an assertion
only while there are at least as many numbers as slots.

No model found a fault in the protocol as specified. To show that the
checks can fail, ``make model`` also builds a copy of each model with
one rule switched off (a constant at the top of the model), and each
copy must report an error. The six counterexamples below come from the
copies of the message and pipeline models, and those of the exchange
model are given in its own section. Each of the six becomes a testbench
case, whose stimulus is given after the steps.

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

Exchange model
--------------

Two engines that exchange data can wait on each other through their
slots and request credits. The engine keeps this from happening with
three parts, which the specification describes in section "Exchange":
push credits returned by the link, so a push never waits in the fabric;
a separate ring of slots for chunks with operand B from the peer; and a
second active descriptor, so a receive queued behind a long send gets
slots and grants credits. The exchange model (``model/exchange.m``)
checks that the three together let two engines finish in the order that
software normally uses, and that each is needed.

The model has two engines, X and Y. A send copies local data to the
peer. A receive adds operand B from the peer to a local operand A and
writes the sum to local memory. Each engine queues its send ahead of its
receive. The first exchange sends 5 beats each way in chunks of 2, 2 and
1 beats, so a part has more chunks than a ring holds, and chunk ``j`` of
one engine's send is chunk ``j`` of the other's receive. A second
exchange of one beat each way follows, after one of two events, chosen
at the start:

* both engines queue a peer restart between the exchanges, or
* X takes a core reset alone once it has completed the first exchange.
  Software then queues the second exchange on X, and a peer restart and
  the second exchange on Y.

=====================  ==========  =================
item                   model       design
=====================  ==========  =================
slots in each ring     1           16
peer chunk numbers     2           32
chunks each way        3, then 1   any
beats per chunk        1 or 2      1 to 4
request credits        2           16
reads in the fabric    2           128
link buffer            4 beats     64 beats
=====================  ==========  =================

Reads take a request credit and keep the read rule of the document
*Interface*, section "Fabric request port". The read jobs of both
descriptors are served in allocation order. The drain takes one complete
chunk at a time, pushes in stream order and local results in any order,
and writes one beat a step, each with a request credit. A local write
returns its credit at any later step, and a push returns it when the
link takes it. A peer-bound chunk is released only with a push credit
for each beat, and the link takes every push at once. The receiving
port finds the slot of a beat by its chunk number. A slot is freed in
the order of its ring once the last write of its chunk has been sent,
and ``COMPLETED`` counts a descriptor in queue order once its slots are
freed and its pushes have reached the peer's port.

Data is the engine and the chunk it was read from, and a push carries it
from the sender's staging. These properties are checked.

* Data and order. A staging entry is written once per use and only for
  the chunk that holds its slot. A peer beat arrives only for a mapped
  number, and carries the chunk that the receiving slot expects, so a
  push out of stream order is caught at the receiver. The drain reads
  operand A of the engine's own chunk and operand B of the peer's chunk
  with the same index.
* Numbers. A number is never open in two slots.
* Credits. On each engine the request credits held, owed by the fabric
  and held by pushes in the fabric add up to 2. The credits granted by
  the peer equal those still held by the sender or the link, plus the
  beats released and not yet taken by the peer's port. The link never
  overflows.
* Completion. A descriptor is counted only after it and every older one
  have finished. A peer restart finds every older descriptor finished
  and no beat in flight. The core reset finds no beat, grant or push
  credit in flight in either direction.
* Progress. No state is without a next step, so both engines finish
  both exchanges on every path.

The model has no liveness property. No rule returns the model to an
earlier state (every step advances a count of reads, beats, writes or
descriptors), so the state graph has no cycle apart from the final idle
step, and a path that cannot end in a deadlock ends with both queues
completed. Rumur's check of the liveness property took more than the
time limit for the 20.9 million states.

The model passes (see the table of results). Three copies each switch
off one part of the fix, and each stops in a state with no next step
(the verifier's trace ends in ``deadlock``). The figures of the copies
come from one run of their targets and change a little from run to run,
because 4 threads share the search.

**Without push credits** (rule ``PUSH_CREDITS``, 6,173,536 states, 53 s).
A push then waits in the fabric with its request credit until the link
holds a credit of the peer.

#. On each engine the send's chunk 0 is pushed with the peer's credits,
   the receive's chunk 0 takes the incoming slot and gets its beats, and
   the send's chunk 1 takes the local slot.
#. Chunk 1 of the send is released first. Its two pushes wait in the
   fabric with both request credits, because the peer's receive chunk 1
   has no slot yet.
#. The receive's chunk 0 finds no request credit for its result write,
   so the incoming slot is never freed on either engine.

**One slot ring** (rule ``SEPARATE_RINGS``, 450,757 states, 3 s). Both
slots form one ring, given and freed in one order.

#. On each engine the send's chunks 0 and 1 take both slots.
#. The receive is active but has no slot, so neither engine grants a
   credit, and both sends wait for push credits forever.

**One active descriptor** (rule ``SECOND_DESCRIPTOR``, 494 states,
under 1 s). The queue head is decoded only when no descriptor is active.

#. On each engine the send's chunk 0 takes the local slot, and its reads
   return.
#. The send still has chunks to allocate, so the receive behind it is
   never decoded and grants no credit, and chunk 0 waits for push
   credits forever.

These become testbench cases once the change is built: ``make
exchange-plain`` with the send first and parts of 64 chunks, the same
with a fabric that holds the first read of a receive chunk back, and a
core reset of one engine between two exchanges.

The model leaves out the switch between local and peer operand B, so the
usage rule that remains for a send that reads operand B locally rests on
the reasoning in the specification alone. Forwarding chunks (operand B
from the peer and the result to the peer), ``wait``, ``fence``, set-base
and zero-length descriptors are not in it either. With one slot in each
ring the order within a ring is trivial, and the run with 2 slots in each
ring was not made, because the copy without separate rings would then
need parts of 5 chunks to fail.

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

The exchange model has both receiving sides and push credits, but no
tags, return credits or replay. Its drain takes a credit for each write
as the RTL does, but waits for one instead of replaying, and both
engines queue the same work.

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
   * - exchange order
     - With push credits, separate rings for the incoming stream and a
       second active descriptor, a send queued ahead of its receive
       completes with parts larger than a ring. Without any one of the
       three the same queue hangs.
   * - descriptor completion
     - A descriptor completes when the last write of its last chunk has
       been issued, in whatever order its local-bound chunks drained. A
       zero-length descriptor completes at decode.

Departure of the RTL
--------------------

The RTL's drain no longer reserves credits as both models do. It sends each beat without a credit, takes the credit at the port, and replays in order a write that finds none (finding R9 in the document *Design review*). The models were not changed for this, so the replay and the read rule that leaves a credit for every write in the drain are checked by the testbench alone. This is an open weakness.
