Interface
=========

This document says what can be seen at the ports and registers of ``cre_top``, fully enough to verify the engine from them. The engine takes 128-bit descriptors over AHB-Lite, reads its operands from local memory through the fabric request port, receives pushed operands from a peer engine, and writes every result beat through the fabric request port with its data on the write data port. Cycle numbers refer to rising edges of the clock named in each section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.10 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, synchronous to ``hclk``
   * - ``req_valid``
     - out
     - 1
     - ``clk``
     - a request is sent in this cycle; each request uses one request credit
   * - ``req_write``
     - out
     - 1
     - ``clk``
     - 1 for a write (data on ``wr_data``), 0 for a read
   * - ``req_peer``
     - out
     - 1
     - ``clk``
     - 1 for a push into the peer engine's incoming stream; always 0 on reads
   * - ``req_addr``
     - out
     - 64
     - ``clk``
     - byte address of the 64 B beat, bits [5:0] always 0
   * - ``req_tag``
     - out
     - 7
     - ``clk``
     - read: the tag that the return will carry; push: {chunk number, beat}; local write: 0
   * - ``req_credit``
     - in
     - 1
     - ``clk``
     - one request credit returned by the fabric per cycle in which it is 1
   * - ``req_done``
     - in
     - 1
     - ``clk``
     - one write performed, reported by the fabric per cycle in which it is 1
   * - ``wr_valid``
     - out
     - 1
     - ``clk``
     - equal to ``req_valid & req_write`` in every cycle
   * - ``wr_data``
     - out
     - 512
     - ``clk``
     - write data of the request in the same cycle
   * - ``rtn_valid``
     - in
     - 1
     - ``clk``
     - a read-return beat is at the port
   * - ``rtn_tag``
     - in
     - 7
     - ``clk``
     - the tag of the read
   * - ``rtn_data``
     - in
     - 512
     - ``clk``
     - the 64 B of the read
   * - ``rtn_credit``
     - out
     - 1
     - ``clk``
     - one read-return credit granted to the fabric
   * - ``prx_valid``
     - in
     - 1
     - ``clk``
     - a peer beat is at the port
   * - ``prx_chunk``
     - in
     - 5
     - ``clk``
     - the chunk's number in the incoming peer stream, modulo 32
   * - ``prx_beat``
     - in
     - 2
     - ``clk``
     - the beat's index within its chunk
   * - ``prx_data``
     - in
     - 512
     - ``clk``
     - the 64 B of the beat
   * - ``prx_credit``
     - out
     - 1
     - ``clk``
     - one peer credit granted to the link layer
   * - ``prx_push_credit``
     - in
     - 1
     - ``clk``
     - one push credit returned by the link layer: the peer engine has granted a credit for one beat of this engine's outgoing stream
   * - ``ahb_sel`` ... ``ahb_ready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs HSEL, HADDR[11:0], HTRANS, HWRITE, HSIZE, HWDATA, HREADY
   * - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs HRDATA, HREADYOUT, HRESP (1 bit, 0 OKAY, 1 ERROR)
   * - ``scan_en``, ``scan_in[11:0]``
     - in
     -
     -
     - scan shift enable and chain inputs; ``scan_en`` must be 0 in functional operation
   * - ``scan_out[11:0]``
     - out
     -
     -
     - scan chain outputs (0 in the RTL, chains are stitched in layout)

A beat's bytes are numbered little-endian: byte ``n`` is ``data[8n+7:8n]``. A 32-bit element ``e`` of a beat is ``data[32e+31:32e]``, and a 16-bit element ``e`` is ``data[16e+15:16e]``.

Descriptors
-----------

A descriptor is four 32-bit words. Software writes them to ``DESC0`` to ``DESC3`` and then writes ``DOORBELL``.

.. list-table:: ``DESC0``, control
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``op``
     - 0 copy, 1 reduce, 2 set-base, 3 peer restart
   * - [3:2]
     - ``fmt``
     - 0 FP32, 1 FP16, 2 BF16, 3 reserved (added as FP32); ignored by copy
   * - [4]
     - ``b_peer``
     - 0 operand B is read from local memory at ``B``; 1 operand B is pushed by the peer
   * - [5]
     - ``d_peer``
     - 0 the result is written to local memory at ``D``; 1 it is pushed into the peer engine's incoming stream
   * - [6]
     - ``wait``
     - start only when every earlier descriptor has completed
   * - [7]
     - ``fence``
     - every later descriptor starts only when this one has completed
   * - [15:8]
     -
     - reserved, write 0, ignored
   * - [31:16]
     - ``len``
     - length in 64 B beats, 0 to 65535

``DESC1``, ``DESC2`` and ``DESC3`` hold the low 32 bits of the beat addresses ``A``, ``B`` and ``D``. The upper 26 bits come from the base, which a set-base descriptor sets to ``DESC1[25:0]`` for every descriptor behind it in the queue (the other fields of a set-base descriptor are ignored, except ``wait`` and ``fence``). The base is 0 after a core reset, and an ``hresetn`` does not change it. Beat ``i`` of a descriptor reads or writes the byte address ``({base, field} + i) * 64``, a 58-bit sum shifted left by 6.

The operations are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ``op``, ``b_peer``
     - reads per beat
     - result beat ``i``
   * - copy, 0
     - ``A + i``
     - the A beat, bit for bit
   * - copy, 1
     - none
     - the peer's beat ``i``, bit for bit
   * - reduce, 0
     - ``A + i``, ``B + i``
     - the element-wise sum of the A and B beats
   * - reduce, 1
     - ``A + i``
     - the element-wise sum of the A beat and the peer's beat ``i``

A descriptor's beats are grouped into chunks of four, so the last chunk holds 1 to 4 beats (a descriptor of 10 beats has chunks of 4, 4 and 2). Chunk ``j`` of a descriptor covers beats ``4j`` to ``4j+3``.

Floating-point sums
-------------------

A reduce adds element by element: 16 FP32 elements per beat, or 32 FP16 or BF16 elements. Each sum is the IEEE 754 sum of the two elements, rounded to nearest with ties to even, with these rules:

- Subnormal inputs are used as they are and subnormal results are kept (no flush to zero).
- A NaN input of either kind, and the sum of infinities of opposite signs, give the canonical quiet NaN: ``0x7FC00000`` (FP32), ``0x7E00`` (FP16), ``0x7FC0`` (BF16).
- A sum too large for the format rounds to infinity of its sign.
- An exact zero sum of operands of opposite signs is +0. The sum of two -0 is -0.

Example (FP16): ``0x3C00 + 0x3C00 = 0x4000`` (1 + 1 = 2); ``0x7BFF + 0x7BFF = 0x7C00`` (overflow); ``0x0001 + 0x8001 = 0x0000``.

Registers
---------

The registers sit on AHB-Lite at byte offsets of ``ahb_addr``. Only 32-bit transfers (``ahb_size`` = 2) are supported; any other size gets an ERROR response at any offset and changes nothing. Transfers take no wait states, except that an ERROR response takes two cycles (``ahb_readyout`` low with ``ahb_resp`` 1, then ``ahb_readyout`` high with ``ahb_resp`` 1), as AHB-Lite requires. Offsets not listed read as 0 and ignore writes, with an OKAY response. Writes to ``ID``, ``ISSUED`` and ``COMPLETED`` are ignored with an OKAY response. A read that follows a write to the same register returns the written value.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x43524531
   * - 0x010
     - ``DESC0``
     - RW
     - descriptor word 0 (control), reset 0
   * - 0x014
     - ``DESC1``
     - RW
     - descriptor word 1 (``A``, or the base of a set-base), reset 0
   * - 0x018
     - ``DESC2``
     - RW
     - descriptor word 2 (``B``), reset 0
   * - 0x01C
     - ``DESC3``
     - RW
     - descriptor word 3 (``D``), reset 0
   * - 0x020
     - ``DOORBELL``
     - WO
     - a write of any value queues {``DESC3``, ``DESC2``, ``DESC1``, ``DESC0``} as they are at the write's data phase; reads as 0
   * - 0x024
     - ``STATUS``
     - RO, W1C
     - [0] ``core_ready``: the core is out of reset. [1] ``full``: the crossing is full, so a doorbell now is refused. [2] ``refused``: a doorbell was refused since this bit was last cleared (write 1 to clear). Other bits 0
   * - 0x028
     - ``ISSUED``
     - RO
     - [15:0] doorbells accepted since the last reset of either domain, modulo 65536
   * - 0x02C
     - ``COMPLETED``
     - RO
     - [15:0] descriptors completed since the last reset of either domain, counted in queue order, modulo 65536; 0 while ``core_ready`` is 0

A doorbell is accepted with an OKAY response, or refused with an ERROR response and ``STATUS.refused`` set, when the core is in reset (``core_ready`` 0) or the crossing is full. A refused descriptor is dropped. Accepted descriptors run in the order of their doorbells. The crossing holds 4 descriptors and the queue behind it 128, so software that keeps at most 132 descriptors outstanding (``ISSUED - COMPLETED``) is never refused. At most 65,535 descriptors may be outstanding. A descriptor reaches the queue within 8 ``hclk`` cycles of its doorbell when the queue has room.

``COMPLETED`` counts a descriptor once it and every descriptor ahead of it in the queue have completed. A descriptor has completed when the fabric has reported every one of its writes performed (``req_done``). Set-base, peer restart and zero-length descriptors complete at decode and are counted too, once every descriptor ahead of them has completed. The count crosses to ``hclk`` one step per ``clk`` cycle, so a report that completes ``N`` descriptors brings the register up to date within 8 ``hclk`` cycles plus ``N - 1`` ``clk`` cycles of that ``req_done``. When more than four completions wait for reports, a count can also wait for the reports of writes sent before a later descriptor completed (six one-beat copies whose reports come one at a time can read 1, 2, 3, 3, 3 and 6).

Fabric request port
-------------------

The engine sends at most one request per cycle, and only with a request credit. The fabric grants 16 credits after each reset, at most one per cycle with ``req_credit``, and returns one credit for each request it has taken, at most 8 cycles after the request (a request in cycle ``t`` has its credit back by cycle ``t+8``). This holds for pushes too, because the engine sends a push only with a push credit of the peer and the link layer takes every push at once. The engine never holds more than 16 credits, and the fabric must never grant more. Reads and writes share the credits. Request issue and the credit count close in one cycle: a credit that arrives in cycle ``t`` can be used by a request in cycle ``t+1``. A write takes its credit when it reaches the port. If a write finds no credit there, it and the writes behind it are not sent, and they are sent again in the same order, the first of them 13 cycles after the next credit arrives.

Reads carry a tag in ``req_tag``. The engine never has two reads outstanding with the same tag. A tag can be given to a new read once the return beat of its previous read has been taken at the port, at the earliest two cycles later. Which free tag a read takes is not specified.

A write sends its 512 bits on ``wr_data`` in the same cycle as the request, and ``wr_valid`` is 1 with it. A local write carries ``req_tag`` = 0. A push (``req_peer`` 1) carries ``req_tag`` = {chunk number, beat}, where the chunk number counts the chunks of the outgoing peer stream, modulo 32, and the beat is the beat's index in its chunk. Every write with ``req_peer`` 1 is a push and advances the count, because the engine never writes the peer's memory directly. A push's ``req_addr`` is the beat address ``D + i`` of its descriptor, which the fabric uses only to route the push to the link layer, and the receiving engine places the beat by its header alone. To put data into the peer's memory, the peer runs a copy from its incoming stream (``op`` copy, ``b_peer`` 1) whose ``D`` is the destination.

The fabric reports every write with one cycle of ``req_done`` once the write has been performed: a local write when any later read of its address returns the new data, and a push when the link layer has handed it to the peer's receive port. Reports come in the order in which the writes were sent, at most one per cycle. At most 511 writes may be sent and not yet reported, where a write counts from its cycle at the port and a report from its cycle at ``req_done``, the write ahead of the report when both fall in one cycle. This is the fabric's rule: it keeps it by holding back request credits or reports early, and the engine does not hold writes back for it. A read sent after a write to the same address can be served first, so software orders them with ``wait`` or ``fence``, which hold a descriptor back until the writes ahead of it have been performed.

Order of requests:

- A descriptor's reads are sent chunk by chunk in order. Within a chunk the A reads go first in beat order, then the B reads in beat order.
- The beats of a chunk are written in beat order, in consecutive cycles unless the engine runs out of request credits.
- Chunks whose result goes to the peer are written in chunk number order, and all of one chunk's beats before any beat of the next, so the peer receives its stream in sequence order. Such a chunk is written only once the engine holds a push credit for each of its beats.
- The order of chunks whose result goes to local memory is free. They may pass each other and peer-bound chunks, and a chunk that completed later is often written first.
- Writes take the port ahead of reads. A read is sent only when a credit is left over beyond every write already on its way through the drain, plus one more while the drain has a beat to send.

Read-return port
----------------

The fabric sends a return beat only with a read-return credit. The engine grants 8 credits after each reset, one per cycle with ``rtn_credit``, and then one credit for each return beat when that beat is written to staging. Return beats may come in any order and at most one per cycle. A return beat at the port in cycle ``t`` is written to staging at the end of cycle ``t+5``, and its credit is at ``rtn_credit`` in cycle ``t+6``. This latency is fixed. A return whose tag has no outstanding read is an error of the fabric, and the engine's behaviour is then undefined.

Peer receive port
-----------------

The incoming peer stream is the sequence of chunks of the descriptors that take operand B from the peer (``b_peer`` 1), in queue order, numbered from 0 after a core reset, modulo 32. The peer engine's link layer must send these chunks in number order, and may send the beats within a chunk in any order. Each beat carries its chunk number and beat index.

The outgoing peer stream is the sequence of chunks of the descriptors whose result is pushed (``d_peer`` 1), in queue order, numbered the same way. Its chunks are written in that order.

Credits are slot grants. When the engine gives a chunk of the stream its staging slot, it grants one ``prx_credit`` for each beat of that chunk, at most one per cycle. The incoming stream has 16 slots of its own, so at most 64 credits are granted and not yet used. The link layer sends a peer beat only with a credit, at most one per cycle. A beat at the port in cycle ``t`` is written to staging at the end of cycle ``t+5``. The engine does not grant a number's credits again until every beat of the chunk that last used it has arrived, so a number is never in use twice.

The link layer passes every ``prx_credit`` of the receiving engine to the sending engine as one ``prx_push_credit``, at most one per cycle and with any latency, and it never drops, merges or invents one. It takes every push from the fabric at once and holds up to 64 beats for each direction, which is all that the receiver can have granted. The sending engine counts its push credits (at most 64) and releases a chunk whose result goes to the peer only when it holds one credit for each of the chunk's beats. It takes them all at the release. A push therefore never waits in the fabric, and its request credit comes back within 8 cycles like that of any other request.

Local reads of operand B and peer chunks are never in flight together, because both are written through the B staging port. Before it gives a slot to a chunk whose operand B is of the other kind, the engine waits until every B beat of the kind in flight has been written to staging. A chunk's B beats count as in flight from the allocation of its slot, so a peer chunk's beats count while its credits are still to be granted. When the two active descriptors (see the section on descriptor order) need operand B of different kinds, the younger one starts only after the older one has given a slot to its last chunk.

A peer restart descriptor (``op`` 3) sets the chunk numbers of both peer streams to 0. It waits like a descriptor with ``wait``, so every earlier chunk has been pushed and received, and then completes at decode. It leaves the push credits as they are, because the peer may already have granted credits for the restarted stream. Its other fields are ignored. The two engines of a pair count the stream between them from 0 again after a core reset of one of them in this way:

- If the stream had no chunk in flight, the engine that was reset already counts from 0, and software queues a peer restart on the other engine ahead of any new peer work, once the reset has ended (``STATUS.core_ready`` of the reset engine reads 1). A restart queued earlier can complete while the other engine is still in reset, and the credits that its receive then grants are lost with the link layer's reset. A chunk is in flight from the grant of its first credit to the arrival of its last beat, so the streams are empty when both engines have completed every descriptor that exchanges data.
- If the stream had chunks in flight, they are lost with the reset, and the other engine can wait for them forever, so both engines must be reset.

The receiving chunks have their own slots, a second descriptor is active beside the sending one, and a push waits for its credits in the engine rather than in the fabric, so two engines do not wait on each other through their slots or request credits when software keeps this rule: the send and the receive of one exchange step are queued next to each other, in either order, with no descriptor between them and no ``wait`` or ``fence`` on either one before its counterpart. A set-base that the pair needs goes ahead of it. Sends and receives of any length complete under this rule, and work between two steps is free.

Other orders can hang both engines. For example, when each engine queues a send of 20 chunks, a set-base and the matching receive, the send fills the local ring with chunks that wait for push credits and keeps the local register, so the set-base is never popped and the receive behind it never grants a credit. A local descriptor between the receive and the send can wait for the receive's peer beats, which come only from the peer's send, stuck behind the peer's own local descriptor.

A send that reads operand B locally (a reduce with ``b_peer`` 0 and ``d_peer`` 1) needs one more rule. It cannot have B reads in flight while a receive waits for peer beats, and the rule above lets it start only once the older descriptor has all its slots. Software therefore splits such an exchange into parts of at most 16 chunks (64 beats), and queues on each engine send part ``k`` right ahead of receive part ``k``, where receive part ``k`` takes exactly the chunks of the peer's send part ``k``.

A chunk that receives from the peer and pushes to it (``b_peer`` 1 and ``d_peer`` 1) is written only after its peer beats have arrived, so chunk ``j`` of the engine's outgoing stream depends on chunk ``j`` of its incoming stream. The peer must produce that incoming stream without waiting for the forwarded one, for example from a send of its own data. If both engines forward each other's streams, neither stream ever starts.

Staging, release and drain
--------------------------

Staging holds 32 chunk slots in two rings. Slots 16 to 31 hold the chunks whose operand B comes from the peer (``b_peer`` 1), and slots 0 to 15 every other chunk. Each ring gives its slots to chunks in order and frees them in order, independently of the other. A chunk is complete once every beat that it needs of each operand has been written to staging. A complete chunk whose result goes to local memory is released at once, and one whose result goes to the peer once every earlier peer-bound chunk has been released and the engine holds a push credit for each of its beats. When both kinds wait, the engine releases a peer-bound and a local-bound chunk in turn. The engine drains one beat per cycle, and releases the next chunk in time to follow the last beat of the current one with no gap.

The drain latency is fixed. When the drain is idle, the first write beat of a chunk is at the port 12 cycles after the ``rtn_credit`` of the chunk's last operand beat (``L`` = 12), provided that a request credit is there for it in that cycle. The drain holds no credit for a beat: the credit may be one that the engine held already or one that arrived as late as the cycle before, and the engine may have held none at the ``rtn_credit``, as after a reset whose first request credits come late. The drain is idle when every write of the chunks completed before this one has been sent. For a chunk whose last operand beat came from the peer in cycle ``t``, the first write beat is in cycle ``t+18``, the same as for a return beat. For a peer-bound chunk, ``L`` counts from the later of that ``rtn_credit`` and the cycle two after the ``prx_push_credit`` that completes the credits for its beats: with the last credit at the port in cycle ``p``, the first write beat is in cycle ``p+14`` at the earliest.

.. list-table:: The read return path
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - ``t``
     - return beat at the port (``rtn_valid`` 1), taken into the port register
   * - ``t+1`` to ``t+4``
     - tag lookup, staging address, staging write command and data to the slice
   * - ``t+5``
     - staging write at the end of the cycle, chunk counter updated
   * - ``t+6``
     - ``rtn_credit`` 1; if the beat completed its chunk, the chunk is released
   * - ``t+18``
     - first write beat of that chunk (``req_valid``, ``req_write``, ``wr_valid`` 1)

Throughput
----------

Once operands are staged, the engine writes one 64 B beat per cycle, so a 256 B chunk takes 4 cycles plus the pipeline. The figure ``staged_beats_per_100_cycles`` is measured at the ports. Each chunk has a ready cycle ``R``, which is the cycle of the ``rtn_credit`` of its last operand beat (for a peer beat at the port in cycle ``t``, ``R = t+6``). Its busy window runs from ``R + L`` to the cycle of its last write beat. The figure is the number of write beats in the union of the busy windows, per 100 cycles of that union. The sign-off limit is at least 95. A chunk whose result goes to the peer is written only after the peer-bound chunk before it, so a late read of that chunk opens a window with no writes. A peer-bound chunk's ``R`` is therefore the latest of its own ready cycle, the ``R`` of the peer-bound chunk before it and the cycle in which its push credits are covered (``p+2`` for the last of them at the port in cycle ``p``). The workload also prints ``staged_beats_in_peer_order_per_100_cycles``, the same figure with a peer-bound chunk's ``R`` taken as the later of its own ready cycle and the ``R`` of the peer-bound chunk before it, which shows what the peer order costs without the push credits.

Descriptor order, wait and fence
--------------------------------

Up to two descriptors are active at a time, one whose chunks take the incoming ring (``b_peer`` 1) and one of every other kind. Descriptors are taken from the queue in order, each into the place of its kind. When that place is busy, the queue waits, and no later descriptor passes the one at its head. A descriptor takes the full addresses ``{base, field}`` of ``A``, ``B`` and ``D`` when it is taken from the queue, and stays active until its last chunk has a slot, or until it completes at decode.

Descriptors start in queue order. A descriptor starts when its first chunk is given a slot, which comes before its first request or peer credit, so a younger active descriptor starts only after the older one. The younger one also waits until the older one has given a slot to its last chunk when the older one has ``fence``, when both push to the peer, and when they need operand B of different kinds. Otherwise, once both have started, their chunks take slots, reads and the drain in any mix. A descriptor with ``wait`` and a peer restart start only when no older descriptor is active, no slot of either ring is held and every earlier write has been reported performed, so every earlier descriptor has completed. After a descriptor with ``fence``, no later descriptor starts until it has completed.

Completions are counted in queue order whatever the ring. A descriptor whose last slot is freed before that of an older one is counted together with it, and so is a set-base, peer restart or zero-length descriptor that completes at decode while an older one is still active or not yet started.

Example: ``D1`` copies new data to ``P`` and ``D2``, with ``wait``, reads ``P``. ``D2``'s first read is sent only after the ``req_done`` of ``D1``'s last write, so it returns the new data even when the fabric serves reads and writes out of order. Without ``wait`` or ``fence``, ``D2``'s reads can pass ``D1``'s writes, and which data it reads is not specified. A zero-length descriptor completes at decode, so a fenced one holds nothing back. Set-base descriptors take effect in queue order: a descriptor uses the base of the latest set-base ahead of it, even when a new set-base is queued behind it.

Resets
------

The two domains reset separately.

``rst_n`` resets everything on ``clk``: the queue, the sequencer, tags, credits, staging, the peer number map, the base and ``COMPLETED``. It is asserted asynchronously and released on ``clk``. Let ``E1`` be the first rising edge of ``clk`` at which ``rst_n`` is high and ``E2`` the next. The engine is in reset until ``E2``, and the cycle after ``E2`` is the first in which it takes transfers. ``rst_n`` must be held low for at least 4 cycles of ``clk`` and 4 cycles of ``hclk``, with both clocks running.

The fabric request port, read-return port, peer receive port and write port belong to ``clk``, and the router port and link layer attached to them must reset with ``rst_n`` (the integration rule). Each end synchronizes the release of ``rst_n`` on its own, so the router port and the link layer may leave reset up to 2 cycles before or after ``E2``. Credits are granted by the receiver, and only from the fourth cycle after its own release, so that the sender is out of reset whichever end is released first. The engine's first ``rtn_credit`` and ``prx_credit`` come no earlier than cycle ``E2 + 4``, and the fabric's first ``req_credit`` must come no earlier than the fourth cycle after the router port's release. The fabric then grants 16 request credits, and the engine grants 8 read-return credits and the peer credits of the chunks it maps. Reads outstanding and beats in flight at a core reset are discarded on both sides. While the engine is in reset, ``rtn_valid``, ``prx_valid``, ``prx_push_credit`` and ``req_credit`` are ignored. ``req_valid``, ``wr_valid``, ``rtn_credit`` and ``prx_credit`` are 0 in every cycle from the first rising edge of ``clk`` at which ``rst_n`` is low up to ``E2``, and may still be 1 in the cycle in which ``rst_n`` falls. Descriptors in the queue and in the crossing are discarded, writes not yet reported performed are forgotten, push credits are cleared, and the chunk numbers of both peer streams restart at 0. The link layer discards the credits and beats that it holds for either direction. The peer engine keeps its own numbers and push credits, as the section on the peer receive port describes.

On the AHB side, ``STATUS.core_ready`` falls within 2 cycles of ``hclk`` after ``rst_n`` falls, and rises at the fourth rising edge of ``hclk`` at which ``rst_n`` is high. While it is 0, doorbells are refused, ``ISSUED`` is cleared and ``COMPLETED`` reads 0. A doorbell accepted in the 2 cycles of ``hclk`` before ``core_ready`` falls may be discarded with the crossing. A doorbell is accepted or refused in its data phase, so one whose data phase is the first cycle after ``core_ready`` rises (its address phase in the cycle before) is accepted, and every doorbell answered OKAY is written into the crossing.

``hresetn`` resets everything on ``hclk``: ``DESC0`` to ``DESC3``, ``STATUS.refused``, ``ISSUED`` and the crossing. It is synchronous to ``hclk``, so a transfer whose address phase is in the first cycle with ``hresetn`` high is taken. Descriptors still in the crossing are discarded, and those already in the queue keep running. The core clears ``COMPLETED`` while ``hresetn`` is low and counts the descriptors that complete once it has seen the release, one ``hclk`` cycle and two ``clk`` cycles after it (including descriptors queued before the reset). Descriptors that complete while ``hresetn`` is low are never counted. An ``hresetn`` alone changes no address of queued work, because the base lives in the core.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - tag reuse
     - a tag is given to a new read only after the return beat of its previous read has been taken at the port and the tag table has been read for it
   * - staging write ports
     - a return beat of operand A and a peer beat can be written in the same cycle; a return beat of operand B and a peer beat never meet, because local B reads and peer chunks are never in flight together
   * - chunk slots
     - given and freed in order within each ring; a slot is freed once its chunk's last write has been sent and every older slot of its ring is free
   * - push credits
     - a chunk bound for the peer is released only with a push credit for each of its beats, and takes them at its release; a local chunk passes it meanwhile
   * - chunk numbers
     - a number is mapped again only after every beat of its previous chunk has arrived, and only to a later chunk; at most 16 numbers are open, one for each slot of the incoming ring
   * - request credits
     - a write takes the port ahead of a read, and reads leave a credit for every write on its way through the drain; a write with no credit is sent again later in order
   * - a write and a later read of one address
     - the read returns the new data if its descriptor waits (``wait``, or behind a ``fence``) for the write's descriptor; otherwise the order is free
   * - two writes to one address from different descriptors
     - the later descriptor's data stays if it waits (``wait``, or behind a ``fence``) for the earlier one; otherwise which data stays is free
   * - descriptor queue port
     - a push from the crossing takes the queue's SRAM port ahead of the sequencer's fetch; the order of descriptors is kept
   * - doorbell during a core reset
     - refused with ERROR, and the descriptor is dropped
   * - doorbell with the crossing full
     - refused with ERROR, and the descriptor is dropped
   * - back-to-back write and read of one register
     - the read returns the written value
