Protocol models
===============

The engine keeps its own order between read tags, request and return
credits, chunk slots, write reports and the peer stream. None of these is
visible to software, but a slip in any of them loses or corrupts a beat,
lets software see data before it is written, or stops both engines of a
pair. We check the protocol in small Murphi models. The message model
(``model/messages.m``) has the engine, the fabric and the peer sender
exchanging messages. The pipeline model (``model/pipeline.m``) follows
the issue, fill and drain paths of the engine cycle by cycle, with every
table and counter they read and write. Both follow the protocol as built,
with the fixes of findings R9 to R15 in the document *Design review*. The
exchange model (``model/exchange.m``) has two engines pushing data to each
other through their slot rings and push credits.

All three models are run by ``make model``, which is not part of CI. It
needs the Rumur model checker (Debian package ``rumur``). The generated
C is compiled with ``-O2 -mcx16`` and every verifier runs with 4 threads
under a limit of five minutes. Outputs and logs go to ``build/model/``.
A model that reports an error, or runs past the limit, fails the target.

Message model
-------------

The engine, the fabric and the peer sender are separate state machines.
The messages are a read issue, a return beat, a peer beat, the grants of
request, return and peer credits, a chunk release, the drain sending a
beat towards the port, a write reaching the port, the fabric's report of
a write performed, and a core reset with the release of each port end.
Data is carried as the identity of the chunk it belongs to, so that a
beat landing in the wrong slot or entry is seen at once. A message that
the receiving state does not expect is an error, for example a return
for a free tag, a peer beat for a number that is not mapped, or any beat
without a credit.

The drain sends a beat without a credit and keeps it in the replay
buffer until its write has left the port. A write that reaches the port
takes a request credit if the engine holds one. Otherwise it is dropped
with every write behind it, the drain waits until a credit is in hand,
and then sends the dropped writes again in order, reading staging again
for each of them. A read is issued only when the engine holds a credit
beyond every write on its way to the port, plus one while the drain has
a beat to send. The fabric takes each write with its credit and reports
it performed later, in the order of the writes. A descriptor completes
when the report of its last write has come in. A descriptor with
``wait``, every descriptor behind a ``fence`` and a peer restart start
only once the descriptors ahead of them have completed in this sense.
A fenced zero-length descriptor completes at decode and holds nothing
back.

Local memory is modelled at one location ``P``. A write to ``P`` reaches
memory with its report, and the fabric may serve a read of ``P`` before a
write that has not been reported, so such a read returns old data.

A core reset is followed by a release that the model steps cycle by
cycle. The engine leaves reset in cycle 2 and the fabric's end in any
cycle from 0 to 4, which is the skew of 2 cycles either way that the
document *Interface* allows. Each end grants its first credits 4 cycles
after its own release, and a credit that reaches an end still in reset
is lost. Traffic starts once every grant of the release is made.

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
replay buffer entries  3        16
=====================  =======  =================

Three workloads are checked, each with every release of the fabric's end
and with and without one core reset that may come at any point.

* A reduce of 5 beats with operand B from the peer and the result to the
  peer. It makes three chunks over two numbers, and the fabric may
  return any A read late (the case of finding R2), so chunks complete
  out of order with their results bound for the peer (finding R1).
* Four descriptors: a 2 beat reduce with a local B and the result to the
  peer, a zero-length descriptor with ``fence``, a 1 beat copy from the
  peer to ``P``, and a 1 beat reduce with a local B and ``wait`` that
  reads ``P`` as operand A. It switches B from local reads to the peer
  and back, covers the zero-length fence of finding R8, and has a
  descriptor that waits for a write to the address it reads (finding
  R11).
* Three descriptors: a 1 beat copy from the peer to the peer, a peer
  restart, and a 1 beat reduce with B from the peer and the result to
  the peer (finding R14). The peer restarts its own streams at the same
  point.

After a reset both sides start the same work again, and ``P`` counts as
not written. The properties checked are these.

* Ownership. A tag is either in the free list or owned by exactly one
  read, and the fabric holds a read only for a tag in use. An open
  number maps one held slot, which belongs to a peer chunk with that
  number. A slot is freed only when no write of it waits in the replay
  buffer.
* Data. A staging entry is written once per use and only for the chunk
  that holds its slot. Every send of a beat, the first and each replay,
  reads only entries written with the right chunk's A and B beats. The
  descriptor that waits reads the data written to ``P``, not the old
  data.
* Order. The writes of a chunk leave the port in beat order. Pushes
  leave in stream order, and their chunk numbers count from 0 again after
  a peer restart.
* Credits. The request credits held by the engine and owed by the
  fabric add up to 16 (2 in the model). The return credits held by the
  fabric and still to be granted by the engine add up to 8 (2), and the
  link holds exactly the peer credits that the engine has granted.
* Reports. The writes sent equal the writes reported plus those the
  fabric still owes a report for. A descriptor that has completed has
  its write to ``P`` in memory.
* Progress. No state is without a next step, and from every state every
  descriptor can complete, also after a reset.

Pipeline model
--------------

One rule is one core clock. In every cycle the fabric may return any
outstanding read it has a credit for, return one request credit and
report one write, and the peer may send any beat of its current chunk it
has a credit for. Everything else follows from the state. The fill path
keeps the timing of the document *Yangqin-CRE specification*, section
"Fixed latencies".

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
pointers. Request issue takes one cycle. The drain sends one beat a
cycle into a line of 3 stages (the command register, one delay stage and
the write at the port), which stands for the 11 registers of the RTL.
A write at the port takes a credit in hand or one arriving in the same
cycle. A write that finds none raises a kill for the next cycle, which
clears the line, and the drain then stalls until a credit is in hand
and sends again from the oldest write in the replay buffer (4 entries).
The reads follow the RTL's count of credits left after the writes in the
line, which the request port updates with every credit, send, miss and
read, and restarts from the credits at a kill. Writes take the port
ahead of reads. A slot is marked drained by the send of its last write
and retires from the next cycle, in ring order. When the last slot of
the descriptor retires, its completion takes the count of writes sent
and waits until the reports reach it, or completes at once if every
write sent has been reported.

There are two workloads: the 5 beat reduce with B from the peer and the
result to the peer, and a 3 beat local reduce to local memory. The sizes
are those of the message model.

The checks are that a tag is never issued while its table entry is still
to be read, that no counter update is lost (every counter equals the
number of entries written), that a read return and a peer beat never
meet on one B write port, that a number is never remapped while open,
that the request and return credits are conserved, that the writes of a
chunk leave the port in beat order and peer-bound chunks in sequence
order, that the replay buffer never overflows, that the writes sent equal
the writes reported and owed, that the descriptor completes only with
every write reported, and that the work always completes. The read rule
of the document *Interface* is checked both ways. A read never takes a
credit that a write in the line needs, and a read that waits while a
credit is to spare beyond the writes in the line is issued.

Results
-------

All three models pass. The message and pipeline figures are those of one
``make -C model`` run of the models at commit ``9f9aed4``, and the
exchange model's are from its own run with the same settings after the
exchange change.

=========  ==========  ============  ========
model      states      rules fired   run time
=========  ==========  ============  ========
messages   60,716      387,247       1.4 s
pipeline   991,299     4,432,594     124 s
exchange   20,911,003  127,261,090   219 s
=========  ==========  ============  ========

We also ran the message model once with 3 slots, 3 tags and 3 numbers,
which gave 315,918 states and no error in 12 s. With 3 slots over 2
numbers it stops at once, because a number is still open when its next
chunk gets a slot. The number check at allocation can therefore be an
assertion only while there are at least as many numbers as slots.

No model found a fault in the protocol as built. To show that the checks
can fail, ``make model`` also builds a copy of each model with one rule
switched off (a constant at the top of the model), and each copy must
report an error. The fourteen counterexamples below come from the copies
of the message and pipeline models, and those of the exchange model are
given in its own section. Each names the testbench run (``+test=NAME``)
that covers it. For the eight rules added with the protocol as built, we
put each fault back into a throw-away copy of the RTL (one copy serves
the rule that both models share) and ran the named run on it in the
simulator. Each of those runs failed, and passes on the RTL as built. The
runs for the six earlier rules are those of the document *Design review*
and were not run again on a faulty copy. The last parts of
``order`` and ``starve`` are new, because no earlier run caught their faults
reliably. A slot retired with its last write was caught in ``workload``
only through the timing of a random read of ``COMPLETED``, and a read
credit count kept across a drop passed ``starve``, ``setbase`` and
``core_reset``.

=================================  ========  ======================================================  ===================
copy                               model     error                                                    run
=================================  ========  ======================================================  ===================
``PEER_RELEASE_IN_ORDER``          message   push out of stream order                                ``ooo_peer``
``PEER_MAP_AT_ALLOCATION``         message   peer beat for another chunk                             ``peer_long``
``PORTS_RESET_WITH_CORE``          message   tag owned by free list or one read                      ``core_reset``
``ZERO_LENGTH_DONE_AT_DECODE``     message   deadlock                                                ``order``
``COMPLETION_AFTER_REPORTS``       message   a completed write is in memory                          ``order``
``WAIT_FOR_REPORTS``               message   operand A older than the write it waits for             ``order``
``WRITES_BEHIND_MISS_DROPPED``     message   write out of beat order                                 ``starve``
``GRANTS_AFTER_RELEASE_SKEW``      message   credits conserved                                       ``core_reset``
``PEER_RESTART_WAITS``             message   peer number still open when mapped                      ``peer_restart``
``TAG_FREED_AFTER_READ``           pipeline  tag table read and written in one cycle                 ``starve``
``COUNTER_UPDATED_AT_WRITE``       pipeline  counters match staging                                  ``peer_copy``
``WRITES_BEHIND_MISS_DROPPED``     pipeline  write out of beat order                                 ``starve``
``SPARE_RESET_AT_DROP``            pipeline  read held back with a credit to spare                   ``starve``
``SLOT_RETIRED_AFTER_LAST_WRITE``  pipeline  completed only with every write reported                ``order``
=================================  ========  ======================================================  ===================

**Peer writes released in completion order** (message model, rule
``PEER_RELEASE_IN_ORDER``, 5 beat reduce to the peer).

#. Chunks 0 and 1 take slots 0 and 1 and issue their A reads. The fabric
   holds back chunk 0's second A read.
#. Chunk 1's A beats return, and the peer sends the B beats of both
   chunks.
#. Chunk 1 is complete, is released and drains while chunk 0 still waits
   for its A beat, so the peer sees chunk 1 before chunk 0.

Releasing peer-bound chunks in sequence order is the fix. Test:
``ooo_peer``, where the fabric holds back an early A read of descriptors
whose result goes to the peer.

**Peer chunk mapped ahead of its slot** (message model, rule
``PEER_MAP_AT_ALLOCATION``, 5 beat reduce from and to the peer).

#. Chunks 0 and 1 take slots 0 and 1 with numbers 0 and 1.
#. The peer sends both B beats of chunk 0, so number 0 closes, while
   chunk 0 still holds its slot.
#. Chunk 2 is given number 0 and its credits for slot 0.
#. The peer sends chunk 1, then chunk 2's first beat, which lands in
   chunk 0's slot.

Mapping a number and granting peer credits only when the chunk's own
slot is allocated is the fix. Test: ``peer_long``, a peer stream of more
than 32 chunks with an early A read held back.

**Ports kept across a core reset** (message model, rule
``PORTS_RESET_WITH_CORE``).

#. Chunk 0 takes slot 0 and issues a read with tag 0.
#. ``rst_n`` is asserted alone. The engine puts tag 0 back in its free
   list, and the fabric port keeps the read.
#. Tag 0 is free and owned by a read in the fabric at once, so an old
   return can arrive for a tag that a new read is given.

Resetting the fabric and link port ends with ``rst_n``, and discarding
reads and beats in flight on both sides, is the fix. Test:
``core_reset``, which asserts ``rst_n`` alone with reads outstanding and
return credits held by the fabric.

**Zero-length fence never completes** (message model, rule
``ZERO_LENGTH_DONE_AT_DECODE``).

#. The 2 beat reduce takes slot 0, and the zero-length descriptor with
   ``fence`` is decoded behind it.
#. The reduce's writes are sent and reported, and its slot retires.
#. The zero-length descriptor has no write, so it never completes, and
   the copy behind the fence waits forever.

Completing a zero-length descriptor at decode is the fix. Test:
``order``, with a zero-length descriptor with ``fence`` between
descriptors of traffic.

**Completion at the last write sent** (message model, rule
``COMPLETION_AFTER_REPORTS``).

#. The 2 beat reduce takes slot 0, and the zero-length descriptor
   completes at decode.
#. The copy from the peer to ``P`` takes slot 1, gets its peer beat, and
   is released and drained ahead of the reduce.
#. Its write leaves the port and the copy is counted complete, while the
   fabric has not reported the write and ``P`` still holds old data.

Counting a descriptor complete only with the report of its last write
is the fix (finding R11). Test: ``order``, which holds the fabric's
reports and checks that ``COMPLETED`` stops short of the writer.

**Wait on writes sent** (message model, rule ``WAIT_FOR_REPORTS``).

#. The reduce to the peer and the copy to ``P`` drain. The fabric
   reports one of the reduce's writes, and the copy's write to ``P`` is
   sent but not reported.
#. The reduce with ``wait`` starts, because every earlier write has been
   sent, and reads ``P``.
#. The fabric serves the read ahead of the write and returns the old
   data, which the drain reads as operand A.

Holding ``wait``, ``fence`` and a peer restart until every earlier write
is reported is the fix (finding R11). Test: ``order``, with a copy to
``P`` and a reduce with ``wait`` that reads ``P``, the reports held, and
a fabric memory that changes only at the report.

**Dropped write replayed alone** (message model, rule
``WRITES_BEHIND_MISS_DROPPED``, 5 beat reduce to the peer).

#. Chunk 0 is complete while both request credits are out with reads.
#. The drain sends both beats of chunk 0 without a credit.
#. Beat 0 finds no credit at the port. It is dropped alone and queued
   behind beat 1, which stays on its way.
#. A credit returns and beat 1 is pushed ahead of beat 0.

Dropping the missed write with every write behind it, and sending them
again in order, is the fix (finding R9). Test: ``starve``, which makes
every replay buffer entry replay with every beat while the scoreboard
checks the beat order.

**First grants at the release** (message model, rule
``GRANTS_AFTER_RELEASE_SKEW``).

#. The fabric's end leaves reset in cycle 0, 2 cycles before the engine.
#. It grants its request credits in cycle 1, while the engine is still
   in reset and ignores them.
#. Traffic starts with no request credit in the engine and none owed by
   the fabric, so no request can ever be sent.

Granting the first credits from the fourth cycle after the receiver's
own release is the fix (finding R12). The model finds the fabric's grant
first, and the engine's ``rtn_credit`` to a router port released 2
cycles late fails in the same way. Test: ``core_reset``, with the port
ends released 2 cycles before and after the engine. Every run checks the
cycle of the first grant.

**Peer restart without waiting** (message model, rule
``PEER_RESTART_WAITS``).

#. The copy from the peer takes slot 0 and maps number 0.
#. The peer restart is decoded at once and sets both stream numbers to 0.
#. The reduce from the peer takes slot 1 and maps number 0 again, while
   it is still open for the copy's beat.

Holding the restart like ``wait`` is the fix (finding R14). Test:
``peer_restart``, which holds the reports so that each restart must
wait.

**Tag freed when its return arrives** (pipeline model, rule
``TAG_FREED_AFTER_READ``).

#. Tags 0 and 1 are issued for the A beats of chunk 0.
#. The return of tag 0 reaches the port register, and the tag goes back
   to the free list at that edge.
#. In the next cycle tag 0 is issued for chunk 1, and its table write
   lands at the same edge as the table read of the old return.

Freeing a tag at the edge that completes its table read is the fix.
Test: ``starve``, where the fabric holds back returns until all 128 tags
are in use and then returns one beat at a time, so that every freed tag
is issued again in the next cycle.

**Counter update split over two cycles** (pipeline model, rule
``COUNTER_UPDATED_AT_WRITE``).

#. The two A reads of one chunk return in consecutive cycles.
#. The second beat samples the slot's A counter in cycle 4 before the
   first beat's increment is written.
#. Both write the same count, the chunk never completes and its slot is
   never freed.

Incrementing a counter at the staging write, from the counter's own
value, is the fix. Test: ``peer_copy``, with back-to-back returns for
the beats of one chunk and peer beats for operand B of the same slot in
the same cycles.

**Dropped write replayed alone, cycle by cycle** (pipeline model, rule
``WRITES_BEHIND_MISS_DROPPED``, 3 beat local reduce).

#. Chunk 0 is released in cycle 16, while the fabric still holds both
   request credits for its reads.
#. The drain sends beat 0 in cycle 17 and beat 1 in cycle 18.
#. Beat 0 reaches the port in cycle 20 with no credit. With no kill it
   goes back behind beat 1, which stays in the line.
#. A credit arrives in cycle 21 and beat 1 is written first.

The kill in the cycle after a miss, which clears the line, is the fix.
Test: ``starve``.

**Read credit count kept across a drop** (pipeline model, rule
``SPARE_RESET_AT_DROP``, 3 beat local reduce).

#. As above, beat 0 misses at the port in cycle 20 with beat 1 in the
   line behind it.
#. The kill in cycle 21 clears beat 1 from the line, but the count of
   credits left for reads still holds it, so the count is one lower
   than the credits.
#. With the credits back and the line empty, chunk 1's read waits
   although a credit is to spare.

Starting the count again from the credits at a kill is the fix. Without
the check on held-back reads, the copy ran on until the count fell below
zero after several drops and no read was issued again (the liveness
property failed after 1,583,779 states in 229 s). Test: the
last part of ``starve``, in which two drops with a full line behind the
missed write are followed by a reduce whose reads need the credits. On
the faulty RTL the reduce never issues a read.

**Slot retired with its last write** (pipeline model, rule
``SLOT_RETIRED_AFTER_LAST_WRITE``, 3 beat local reduce).

#. Chunk 0's two writes are sent in cycles 20 and 21, and the fabric
   reports them in cycles 25 and 26.
#. Chunk 1, the last, sends its one write in cycle 27, and its slot
   retires at the same edge.
#. The count of writes sent does not yet hold that write and equals the
   reports, so the descriptor completes with its last write unreported.

Marking a slot drained with its last write and retiring it from the next
cycle is the fix. Test: the last part of ``order``, a 1 beat copy with the reports
held, after which ``COMPLETED`` must stay short of it.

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

The message model has no time inside the engine. Credit grants and
staging writes are single steps, so the credit loop latency is checked
only in the pipeline model, and the drain line holds at most the 3
writes of the replay buffer, so the replay's 13 cycles and the buffer's
16 entries against 12 writes in flight are not checked. After a reset
the first credits of each end are granted at once, and traffic starts
only when the release is over, so the link layer's release against the
engine's peer credits is not stepped (the RTL holds those grants with
the same counter as ``rtn_credit``). A descriptor completes straight from
the counts of writes sent and reported, without the four-entry queue of
completions and its merging when full. Local memory is the one location
``P``. The peer restart workload has one peer chunk ahead of the
restart, and the peer restarts both of its streams at the same point,
which is what software arranges by the rule of the document *Interface*,
section "Peer receive port". The case in which chunks are lost with a
reset of one engine alone is not in the model.

The pipeline model has no reset, no descriptor sequencing and only one
kind of operand B per workload, so ``wait``, ``fence``, zero-length
descriptors, the peer restart and the switch between local and peer B
are checked only in the message model. Its one completion never meets a
full completion queue. The line of 3 stages and the replay buffer of 4
entries stand for 11 and 16, and the lane pipeline is left out. The
fabric returns credits and reports at any time, with no bound of 8
cycles, so the models check no throughput.

Neither model has the other engine's receiving side, so the deadlock of
finding R1 is seen as the order check on peer writes. Address
generation, set-base descriptors, the AHB side and the four slices are
not modelled, and staging is one SRAM pair per operand.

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
     - A write at the port goes first. A read needs a credit left over
       beyond every write in the drain line, plus one while the drain
       has a beat to send, and a read that has such a credit is issued.
   * - request credit counter
     - The counter takes a read issue, a write at the port and a
       returned ``req_credit`` at the same edge. A write or a read can
       use a credit that arrives in its own cycle.
   * - replay
     - A write that finds no credit is dropped with every write behind
       it. The kill in the next cycle clears the line, the drain then
       waits for a credit in hand and sends again from the oldest write
       in the replay buffer. The count of credits left for reads starts
       again from the credits at the kill.
   * - read issue order
     - Reads are issued in chunk order, the A beats of a chunk before its
       local B beats.
   * - release tie-breaking
     - At most one chunk is released a cycle, the oldest eligible from
       the retire pointer. A peer-bound chunk is eligible only when it
       is the next in peer sequence order. The order of local-bound
       chunks is free at the interface, and the design takes the oldest
       eligible chunk of each ring, the two rings in turn, so the
       model's order is one of those the design can take.
   * - peer number check
     - With as many numbers as slots, a number is always closed by the
       time its next chunk gets a slot, so the check at allocation never
       stalls. The RTL keeps the check as an assertion.
   * - peer credit grants
     - Peer credits are granted one a cycle, in allocation order, from
       the cycle after a peer chunk's slot is allocated.
   * - credit grants after reset
     - Every receiver grants its first credit from the fourth cycle
       after its own release, which covers a skew of 2 cycles either
       way. The engine grants its 8 return credits, and the fabric its
       16 request credits, one a cycle. Nothing held before the reset is
       returned or granted again.
   * - exchange order
     - With push credits, separate rings for the incoming stream and a
       second active descriptor, a send queued ahead of its receive
       completes with parts larger than a ring. Without any one of the
       three the same queue hangs.
   * - descriptor completion
     - A descriptor completes with the report of its last write. Its
       completion is taken when its last slot retires, at least one
       cycle after that write is sent, with the count of writes sent
       then, and waits until the reports reach that count. A
       zero-length descriptor and a peer restart complete at decode.
   * - wait, fence and peer restart
     - A descriptor with ``wait``, every descriptor behind a ``fence``
       and a peer restart are held at decode until every earlier write
       has been reported. A fenced zero-length descriptor completes at
       decode and holds nothing back. A peer restart then sets both
       stream numbers to 0.
