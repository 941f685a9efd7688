Yangqin-CRE specification
=========================

Yangqin-CRE is a collective copy and reduction engine for the scale-up endpoint of an AI training accelerator. The accelerator has 16 of these engines along its memory edges, each serving one HBM3E channel of 70.4 GB/s (8.8 Gb/s on 64 bits), which the engine carries at 64 B per cycle of its 1.10 GHz core clock. Software queues 128-bit descriptors over AHB-Lite. The engine reads its operands from local memory through the fabric, takes pushed operands from a peer engine, adds them in FP32, FP16 or BF16 (or copies one of them), and writes every result beat to local or peer memory. What is seen at the ports and registers is specified in the document *Interface*, and this document gives the design behind it.

The block is built in the ASAP7 PDK. The base revision is signed off at 1.10 GHz (0.909 ns) and the ECO revision is taken to 1.15 GHz (0.869 ns) by resizing, Vt swaps, buffering and cell moves alone, so every pipeline stage is planned for 0.869 ns. A faster grade at 1.20 GHz (0.833 ns), for the 9.6 Gb/s bin of HBM3E (76.8 GB/s, or 64 B a cycle at 1.20 GHz), is taken from the ECO revision by one more round under the same rules, and stands beside the other two. A portrait derivative of the same engine, for the engines on the east and west memory edges, is described at the end.

Levels and units
----------------

The design has two levels. ``cre_slice`` is a hardened partition, one layout placed four times as ``u_slice0`` to ``u_slice3`` from west to east. ``cre_top`` holds the south strip with the control logic, the port registers and three SRAMs, and the four slice placements.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - level
     - job
   * - ``cre_ahb``
     - top, ``hclk``
     - AHB-Lite slave, registers, descriptor words, doorbell and status
   * - ``cre_cdc``
     - top
     - descriptor crossing from ``hclk`` to ``clk`` (4 entries, Gray pointers), completion count back, reset synchronizers between the domains
   * - ``cre_desc_queue``
     - top
     - 128 descriptors in two single-port 128x64 SRAMs, one descriptor prefetched into flops
   * - ``cre_seq``
     - top
     - decode of two active descriptors, set-base, wait and fence, slot allocation in two rings, peer number map, peer credits, completion order, read address generation
   * - ``cre_tag``
     - top
     - 128 read tags and the tag table in one 128x64 two-port SRAM
   * - ``cre_req``
     - top
     - request port registers, arbiter (writes first) and request credit counter
   * - ``cre_fill``
     - top
     - read-return and peer-receive port registers, tag and chunk lookup, staging write commands, read-return credits
   * - ``cre_chunk``
     - top
     - 32 chunk counters, push credits, release selection and slot retirement in each ring
   * - ``cre_drain``
     - top
     - one drain beat per cycle to all slices in lockstep, replay of writes that find no credit, write request alignment
   * - ``cre_slice``
     - slice
     - four staging SRAMs, staging writes and reads, four adder lanes, result register
   * - ``cre_lane``
     - slice
     - one FP32 sum or two FP16 or BF16 sums per cycle, four pipeline stages

SRAMs, clock gates and synchronizers sit behind the wrappers ``cre_sram_1p``, ``cre_sram_2p``, ``cre_clock_gate``, ``cre_sync``, ``cre_sync_clear`` and ``cre_reset_sync``. The 19 macros are two ``fakeram7_128x64`` (descriptor queue), one ``fakeregfile_128x64`` (tag table) and sixteen ``fakeregfile_128x64`` (staging, four in each slice). Both macros ship with a typical view only, so the project writes their behavioural models (``macros/``), sign-off derates them by 10%, and figures that rest on them are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - clock
     - period
     - use
   * - ``clk``
     - 0.909 ns (0.869 ns in the ECO revision, 0.833 ns in the 1.20 GHz grade)
     - core clock, every port but AHB-Lite
   * - ``hclk``
     - 2.0 ns
     - AHB-Lite, asynchronous to ``clk``

``rst_n`` is asynchronous at the pin and goes through a reset synchronizer in the core, which asserts at once and releases on ``clk``. Every other flip-flop resets synchronously or not at all, because ASAP7's scan flip-flops have no asynchronous reset. ``hresetn`` is already released on ``hclk`` by the bus, so the ``hclk`` domain uses it directly as a synchronous reset and it is timed like an AHB-Lite input. Only its copy into the core is synchronized. On ``hclk``, ``rst_n`` goes through one reset synchronizer, which holds the crossing's write side, and ``core_ready`` is taken from that synchronizer's output through two more flops, so the bus accepts a doorbell only once the write side is out of reset and never sees the asynchronous edge. Two synchronizers of the pin would release in either order, and a doorbell could then be answered OKAY and never written. The write side's copy of the read pointer is cleared by ``hresetn`` with the write pointer, so an ``hresetn`` of one cycle leaves no old pointer to compare a doorbell with. A reset of one domain leaves the other running, as the document *Interface* describes in its section on resets.

The router port and the link layer synchronize the release of ``rst_n`` on their own, so they may leave reset up to 2 cycles before or after the engine. The engine therefore grants its first read-return and peer credits only from the fourth cycle after its release, when the far end is out of reset too. A small counter after the reset synchronizer holds every grant until then, and the fabric keeps the same rule for its request credits.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz with ``scan_en`` high and the resets held inactive. Scan uses 12 chains: two in each slice and four in the top, one of which is on ``hclk``. A chain never mixes clocks and never ends on a synchronizer's first stage.

Data flow
---------

A descriptor is split into chunks of up to four beats. Each chunk takes one of 32 staging slots, and a staging entry's address is ``{slot[4:0], beat[1:0]}``, so every staging SRAM is 128 entries deep. The slots form two rings of 16. Slots 16 to 31 take the chunks whose operand B comes from the peer, and slots 0 to 15 every other chunk. Each ring gives out and frees its slots in its own order, so a receiving chunk never waits behind a send that waits for the peer. In each slice operand A uses one pair of 128x64 two-port SRAMs (the low and high 64 bits of the slice's 16 bytes) and operand B the other pair. One write and one read per operand per cycle are therefore possible in every slice.

The sequencer issues the local reads of a chunk, each with a tag from the free set. The tag table entry written at issue holds the operand, slot and beat. A read-return beat is captured in the port registers (data below its slices, tag in the centre), looks up its tag, and is written to staging five cycles later. A peer beat takes the same path, with the slot looked up from its chunk number in the peer number map. The chunk counters count the beats of each operand. A complete chunk is released to the drain, which reads one entry per cycle from all four slices in lockstep. The lanes add the operands or pass one through, and the result beat leaves as a write request with its data.

Example: a reduce of 10 beats with operand B local makes three chunks of 4, 4 and 2 beats and 20 reads. The chunks take three slots. Each is released once its A and B beats are all staged, and the 10 result beats leave as 10 writes.

A descriptor has completed once the fabric has reported every one of its writes performed with ``req_done``, which comes in the order of the writes. The request port counts the writes sent and the reports taken. A completion, counted in queue order once a descriptor's last slot has retired or it has completed at decode, waits in a four-entry queue with the count of writes sent at that moment, and is passed on to ``COMPLETED`` once the reports have reached that count. When the queue is full, a new completion is merged into its youngest entry with the newer count, which can only delay the earlier ones. A descriptor with ``wait``, every descriptor behind a ``fence`` and a peer restart are held at decode until no slot is held and no write is outstanding, so a read that follows a write to the same address returns the new data. A fenced zero-length descriptor completes at decode and holds nothing back.

Every write with ``req_peer`` is a push into the peer engine's incoming stream. The engine never writes the peer's memory itself, and data meant for it is placed there by the peer's own copy from its incoming stream. A peer restart descriptor sets the chunk numbers of both streams to 0, so that two engines count from 0 again after one of them has been reset alone.

Exchange
--------

Two engines that exchange data each queue a send (``d_peer`` 1) and a receive (``b_peer`` 1), usually the send first and often longer than the slots. Three parts of the design keep such a pair from waiting on each other.

Push credits. The link layer returns each ``prx_credit`` of the receiving engine to the sender as a ``prx_push_credit``, which is registered at the pin. ``cre_chunk`` counts them (0 to 64, because the peer's incoming ring grants at most 16 chunks of 4 beats) and releases a peer-bound chunk only when the count covers all of its beats, taking them at the release. The link takes a push at once, so every request credit, a push's included, is back within 8 cycles, and local writes and reads never queue behind a push in the drain's replay. Before this change a push held its request credit in the fabric until the link had a peer credit, and 16 such pushes stopped the receive's own result writes.

Two slot rings. The incoming ring (slots 16 to 31) takes every chunk with ``b_peer`` 1 and the local ring (slots 0 to 15) the rest. A ring allocates at its own pointer and retires at its own pointer, and ``cre_chunk`` retires at most one slot per ring per cycle. A number of the incoming stream is mapped only to a slot of the incoming ring, so at most 16 numbers are open and a number is always closed 16 chunks before it comes round again.

Two active descriptors. The sequencer has one decode register per ring. The queue head is popped into the register of its class when that register is free, and otherwise the queue waits (set-base, peer restart and every descriptor with ``b_peer`` 0 belong to the local class). A register takes the full addresses ``{base, field}`` of A, B and D at the pop, and a set-base changes the base at its own pop, so every descriptor uses the base of the latest set-base ahead of it however long it stays active. The younger register allocates only once the older has given its first chunk a slot, so descriptors start in queue order. It waits for the older one's last chunk as well when the older one is fenced, when both are peer-bound, so that the outgoing stream is the chunks of the ``d_peer`` descriptors in queue order, and when the two need operand B of different kinds. One chunk gets a slot per cycle, alternating between the registers when both can allocate. The read stage takes the read jobs of both in allocation order, as before.

The drain takes the peer-bound chunk whose turn it is and the local-bound chunks in turn, and the local-bound chunks of the two rings in turn, each ring's oldest eligible chunk from its retire pointer. A local-bound chunk that completed later is therefore often written first, and the interface leaves the order of local-bound chunks free. At most one peer-bound chunk can be eligible, so its release needs no priority, and the turn and the push count for the next cycle are decided from flops ahead of the pick.

Completions are counted in queue order by number. Every descriptor takes a 16-bit sequence number when it is popped, and every slot keeps the number of its descriptor. A ring frees its slots in order, so the oldest unfinished descriptor of a class is the one that owns its ring's oldest held slot, or else the one in the class's decode register. Every descriptor older than the older of the two has finished, with its last slot retired or its completion at decode, and ``COMPLETED`` is moved up to it, at most 7 a cycle. A descriptor that completes at decode therefore needs no slot and is never counted ahead of an older one, even one that is popped and has not started. Nothing in this fills up, so the queue never waits for it, as long as fewer than 65,536 popped descriptors are not yet counted. The two fronts, the count target and the count are registered one after another, which delays a count by three cycles and keeps each step short. A ``wait``, a peer restart and every descriptor behind a ``fence`` start only when no older descriptor is active, no slot of either ring is held and no write is outstanding. A fenced descriptor of zero length holds nothing back, since it completes at decode.

Operand B from local reads and from the peer share the B staging write port, and the two kinds are still never in flight together. The sequencer counts a chunk's B beats as in flight from its slot's allocation, with the peer credits still to grant, and gives a chunk of the other kind its slot only when that count is back at 0. The younger descriptor waits for the older one's last slot when the two need B of different kinds. Without this, a receive that has slots can keep peer beats in flight until the peer's send has pushed, while that send waits for the peer's receive in the same way.

Software keeps two rules, given in the document *Interface*, section "Peer receive port". The send and the receive of one exchange step are queued next to each other, in either order, with no descriptor between them and no ``wait`` or ``fence`` on either before its counterpart. A descriptor between them (a set-base, another send, a local copy) can hold the register that the counterpart needs, or start ahead of it, while both engines wait for each other's grants. Work between steps is free. A send that reads operand B locally (a reduce of two local operands to the peer) also needs parts of at most 16 chunks, each send part queued ahead of its receive part.

A chunk that receives from the peer and pushes back (``b_peer`` 1 and ``d_peer`` 1) holds its incoming slot until both its peer beats and its push credits have come. Its outgoing chunk ``j`` depends on incoming chunk ``j``, so the peer must produce that stream without waiting for the forwarded one.

The rings halve the slots that one kind of traffic can use, which bounds the latencies that full rate can absorb. A local copy needs one read and one write per beat on the request port, so it can run at 0.5 beat per cycle at most, and a slot then lives about 30 cycles plus the read latency ``Lr`` (8 cycles to issue, the return, 6 to the release, 12 to the port and 4 beats). The 16 local slots would hold that rate for ``Lr`` up to 98 cycles. The engine stays below it, as the table shows. Writes take the port ahead of reads, and the reads of slots that free during a burst of writes wait for its end, so reads and writes go out in bursts that stay locked together instead of interleaving. At a long ``Lr`` every slot waits for its returns while the port is idle (at 98 cycles the port repeats 64 reads, 55 idle cycles and 64 writes). At a short ``Lr`` each switch from reads to writes costs a few idle cycles, because reads must leave a credit for every write in the drain line and a credit takes up to 8 cycles to come back (at 10 cycles, 24 reads, 5 idle cycles and 24 writes). The figures are beats written per cycle over the middle half of one local copy of 2000 beats (``make copy-rate``, in the run record *Local copy rate*).

.. list-table:: Local copy rate, beats per cycle
   :header-rows: 1

   * - ``Lr``, cycles
     - 10
     - 30
     - 50
     - 70
     - 90
     - 98
   * - ``Lr`` fixed, credits back after 8 cycles
     - 0.451
     - 0.475
     - 0.468
     - 0.407
     - 0.360
     - 0.344
   * - ``Lr/2`` to ``Lr``, credits back after 8 cycles
     - 0.452
     - 0.468
     - 0.464
     - 0.437
     - 0.406
     - 0.377
   * - ``Lr`` fixed, credits back after 1 to 8 cycles
     - 0.470
     - 0.479
     - 0.468
     - 0.407
     - 0.360
     - 0.344

A local reduce (1/3 beat per cycle) keeps its rate for ``Lr`` up to 158 cycles. A peer copy can run at 1 beat per cycle, and its 64 credits cover a loop of about 43 cycles plus the credit latency ``Lc`` and push latency ``Lp`` of the link (4 grants, the credit over the link, the release, 12 to the port, 4 beats, the push over the link, 6 to staging, 12, 4 and the reallocation). It keeps 1 beat per cycle for ``Lc + Lp`` up to 21 cycles, against 85 with 128 credits. The sustained workload measures only the busy windows after staging, which the ring size does not change.

The exchange is model-checked, with a copy of the model for each of the three parts, as the document *Protocol models* describes in section "Exchange model".

Fixed latencies
---------------

The fabric buffers 8 return beats and is credited at the staging write, so a return beat must reach its staging write in at most 6 cycles. The plan uses all six.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - read return path
   * - 0
     - beat at the pins, captured in the port register under its slice; tag and valid in the centre
   * - 1
     - tag addresses the tag table
   * - 2
     - tag table output (about 220 ps, 240 ps with the derate) decoded to operand and entry, registered in the centre
   * - 3
     - write command driven to a register below each slice, data selected there
   * - 4
     - command and data in the slice's input registers
   * - 5
     - staging SRAM write, chunk counter update, ``rtn_credit`` registered

The drain follows at a fixed latency. A chunk completed in cycle 5 is released in cycle 6, its first beat command reaches the slice pins in cycle 8, the slice returns the result 8 cycles later (input register, SRAM read, SRAM output register, four lane stages, result register), and the write leaves the output registers in cycle 18. From the ``rtn_credit`` in cycle 6 to the first write in cycle 18 is ``L`` = 12 cycles.

Request issue and its credit update close in one cycle. The credit counter, the free tag and the arbiter decide the request register for the next edge, and the counter takes the issue and any ``req_credit`` of the same cycle. The drain sends a beat into the slices as soon as its chunk is released, without holding a credit for it, and keeps the beat in a 16-entry replay buffer until its write has left. A write takes its credit at the port. Reads leave a credit for every write on its way through the drain, so a write finds no credit only when the fabric has held its credits back. That write and the ones behind it are then dropped and sent again in order from the replay buffer once a credit arrives. The lane pipeline therefore never stalls.

An earlier plan reserved one credit per beat before the beat was read from staging. Such a reservation is held for the 12 cycles to the port and then for the fabric's return time, so back-to-back drains needed more than the 16 credits that the fabric grants, and the drain stalled while the port still held 8 to 11 credits. The document *Design review* lists this as finding R9.

Lanes
-----

A slice has four lanes, and lane ``j`` handles bits ``[32j+31:32j]`` of the slice's 128 bits. A lane takes one FP32 pair or two FP16 or BF16 pairs per cycle. Its four stages are operand unpack and exponent compare, alignment shift with the sticky bit, addition with a leading-zero count, and normalization shift with rounding and packing. IEEE 754 rules hold in full, as the document *Interface* lists them. A copy passes operand A or B through the same four stages, so every result has the same latency.

The sizing parameter ``LANES`` is lanes per slice, planned at 4 and allowed from 2 to 4. A slice reduces ``LANES`` x 4 B per cycle, so only 4 lanes keep one beat per cycle for reductions. The choice made after the first synthesis is recorded in the run table.

Floorplan
---------

The block is a 3:1 rectangle. Four slices stand in a row above a strip along the south edge. The south edge faces the network-on-chip and carries every data port, and AHB-Lite, the clocks, the resets and scan enter on the west edge.

The requirements estimate a slice at about 25,000 cells and the top's own logic at about 16,000. Synthesis at 909 ps gives other counts, and the outlines are derived from the counts in use:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 14 16 22

   * - level
     - estimate
     - after synthesis
     - registers
     - cell area, SRAMs aside
     - outline
   * - slice
     - 25,000
     - 11,579
     - 2,610
     - 1,608 um2
     - 76.57 x 76.95 um
   * - top, own logic
     - 16,000
     - 30,559
     - 11,370
     - 4,983 um2
     - 377.73 x 126.63 um

The slice is under half its estimate, with ``LANES`` already at its largest value of 4. One lane synthesizes to about 2,700 cells in ASAP7 (record of the first synthesis), and the staging control and pin registers add about 300, so four lanes come to 11,600. The estimate implies about 6,000 cells a lane.

The top is 91% over its estimate, and the difference is mostly registers that the estimate did not count bit by bit. The data columns below the four slices hold 3,600 of them (read-return and peer data captured at the pins and delayed to meet their staging write commands), the slices' fill and write data registers 1,536, and the sequencer 4,007, most of them in its slot table (32 slots, each with a 58-bit write address, stream numbers and attributes) and its two decode registers.

The slice's outline holds its cells and SRAMs at 54% utilization. Its 1,822 um2 of cells once the flip-flops are swapped for scan flip-flops and four SRAMs of 281 um2 (8.36 x 33.6 um) need 5,454 um2 of core, which rounds up to a core of 73.87 x 74.25 um on the row and track grid, and a die of 76.57 x 76.95 um with the 1.35 um margin. The top takes four slices in a row with channels of at most 12 um, above a strip that starts as tall as the queue's SRAM column (two of 16.72 x 21.6 um) with its halo and grows by rows until the row's ends are wide enough for rows. That gives a strip of 46.27 um, a core 123.22 um tall, and, at 3:1, a die of 377.73 x 126.63 um with channels of 11.99 um. The strip holds its 5,852 um2 of cells and three SRAMs at 34%, so the 3:1 shape and the slice row set the top's size, not its logic. These figures come from synthesis and the floorplan stage of the layouts of commit 4f3830b, and the locked outline goals (at most 5,900 um2 for the slice and 47,900 um2 for the top) hold them.

In a slice the A pair stands on the west side, mirrored so that its pins face the lanes, the B pair on the east side in R0, and the lanes between them. Every slice pin is on the slice's south edge, and each lane's fill and result bits sit below that lane. At the top, the south-edge pins come in four groups of 384 data bits (read return, peer receive and write data of that slice, interleaved by bit), each right below its slice, so data wires run straight north. Request, header and credit pins sit in the centre between slices 1 and 2, next to the sequencer, tag table and credit logic. The descriptor queue SRAMs stand west of the centre, near the crossing. Macros keep R0 or a mirror orientation and stay flush with an edge or with each other, so no row beside them is narrower than 14 um. Partitions route M1 to M6 and the top routes M1 to M7.

Clock
-----

The ``clk`` pin is on the west edge at the strip. A trunk runs east along the strip's north edge to the block centre, and a balanced tree drives the four slice clock pins, each at the middle of its slice's south edge, and the strip's leaf clusters. Every slice and every large register group of the top has a root clock gate in the top, so an idle engine stops almost all of its clock. A gate's enable comes from registers and is held on during the core reset, so gated logic still sees its synchronous reset. The control units (``cre_seq``, ``cre_tag``, ``cre_fill``, ``cre_chunk`` and ``cre_drain``) share one root gate, ``u_control_gate``. It is on while any of them is busy, while a descriptor waits at the queue head or a beat is in the fill port registers, during the core reset, and for three cycles after each of these. A unit is busy while it holds a descriptor, a slot, a read, a beat in its pipeline, a credit still to grant, or a completion still to report or waiting for its writes' reports. The request port with its credit counter, the descriptor queue, the crossing, the fill port registers and the registers below each slice stay on the free-running clock, because they must take an input in the cycle it arrives. The top registers that talk to a slice are balanced to the slice's internal latency. Measured flat at SS from the pin to every register and SRAM clock pin, insertion delay must be at most 595 ps, to match the neighbouring routers, and skew at most 100 ps. About 300 ps from the pin to the slice pins and 200 to 250 ps inside a slice leave little margin, so the tree may use LVT buffers. ``hclk`` has its own small tree at the west end.

Power
-----

The slice grid has rails on M1 and M2, straps on M5 and M6, and its supply pins on M6. The top has the same grid in the strip and M7 straps over the whole block, joined to the slices' M6 pins by a macro grid, with the M7 straps as the top's supply pins. The 3% static IR drop per rail is shared, 1.5% for the top and 1.5% for the slice, because the drops of the two levels add. Each macro counts as 1.2 mW.

Idle standard-cell power must stay at most 15% of full load at SS, 100 C, where leakage weighs most. The root clock gates remove most of the clock power when idle, and the base revision keeps SLVT below 15% of cells (28% is the limit in both revisions), since leakage is the rest of the idle power.

Timing budgets
--------------

At SS the period of 909 ps loses 25 ps to uncertainty, about 20 ps to setup and 5% of the path to OCV, which leaves about 820 ps of logic and wire a stage. The RTL is planned for the 869 ps of the ECO revision, about 780 ps a stage.

.. list-table:: Port budgets at 1.10 GHz
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - interface
     - budget
     - outside
     - inside
     - note
   * - fabric request, read return, write
     - 40%
     - 364 ps
     - about 520 ps
     - registered at the pins
   * - peer receive, ``prx_push_credit``
     - 50%
     - 455 ps
     - about 430 ps
     - the link layer is far away
   * - AHB-Lite (``hclk``)
     - 45%
     - 900 ps
     - about 1,040 ps
     - ``hresetn`` too

Every top-to-slice signal leaves a register in the strip and enters a register in the slice, so a boundary path is one repeated wire of at most 120 um. Crossings between ``clk`` and ``hclk`` are bounded to one core period, without hold checks, and go through the crossing's synchronizers only.

In the ECO revision the core period is 869 ps, and every port budget keeps its share of it: 348 ps outside for the fabric request, read return and write ports, 435 ps for peer receive and 174 ps for the core clock's scan pins. AHB-Lite stays on its 2.0 ns clock and shift mode at 100 MHz, so their budgets do not move. Crossings and ``rst_n`` are bounded to the new period. At the slice boundary the 60% outside is 521 ps for the strip's register and the repeated wire, and the 40% inside is 348 ps from the pin through its buffer to the input register's setup, or from the output register to the pin (545 and 364 ps in the base). The routed base slice, timed at 869 ps, keeps 121 ps on its worst input path and 93 ps on its worst output path, so the split stays at 60% and 40%.

In the 1.20 GHz grade the core period is 833 ps, and the port budgets again keep their shares: 333 ps outside for the fabric request, read return and write ports, 417 ps for peer receive and 167 ps for the core clock's scan pins. AHB-Lite, shift mode, the crossings and ``rst_n`` follow as in the ECO revision. At the slice boundary the 60% outside is 500 ps and the 40% inside is 333 ps. The grade's routed slice, timed at 833 ps with the layout's own extraction, keeps 106.6 ps on its worst input path and 78.1 ps on its worst output path (the report of its ECO round), and flat timing of the whole grade keeps 81.5 ps on the worst path from the strip into a slice and 382.8 ps on the worst path from a slice into the strip (``make flat-timing-1200``), so the split stays at 60% and 40% here too.

ECO revision
------------

An ECO round works on a level's routed database after the netlist freeze: the ECO revision's on the base's, and the 1.20 GHz grade's on the ECO revision's, so that the three revisions form one line. It may resize cells, swap their Vt within the SLVT limit, add buffers and move cells, while the RTL, floorplan, pins, macros, power grid and clock tree stay as they are. One slice round serves all four placements, and the top's round times them with the slice's ECO views. The rounds that lead from the base to a revision may together touch at most 4% of the level's instances: for the 1.20 GHz grade that is its own round and the ECO revision's. We count every instance that was added, removed, resized, swapped in Vt or moved, against the base's routed layout, in two readings: cells and macros alone, and with taps and fillers as well. Fillers are matched by cell and place, since a refill may give them other names, and the larger of the two shares is held to the 4%. For example, the slice's hold buffers and resized cells make 74 touched of 13,617 cells and macros (0.54%), but with the 927 fillers that changed around them the share is 1.17%, and 1.17% is the figure judged. The grade's round is also counted alone, against the ECO revision, beside the sign-off's own counts of added, removed, resized and moved cells.

Every round is proved equivalent to the base netlist and is signed off with its own configuration, which has the base's limits and checks that ports, pins, pin order, outline, logic and the clock tree are unchanged. A round that finds nothing to repair writes the base's DEF again, byte for byte, and the sign-off refuses to compare a layout with itself. Such a round is held to the base's routed netlist instead, where any added, removed or resized cell and any changed connection fails, and its pins and outline are those of the unchanged DEF.

Portrait derivative
-------------------

The engines along the accelerator's east and west memory edges take the same engine in a block whose long side faces the network-on-chip. This portrait derivative keeps the RTL, the testbench, the synthesized netlists, the constraints, the limits and every target above, and changes only the outline and what follows from it. Its levels are ``cre_slice_portrait`` and ``cre_top_portrait``, with four ``cre_slice_portrait`` placements ``u_slice0`` (south) to ``u_slice3`` (north). A chip may carry both outlines, so these names hold in every view: netlist, DEF, LEF, Liberty, GDS and SPEF. The flow starts from copies of the frozen synthesized netlists, and of the RTL and the benches, with the module names changed by a script in the build (``scripts/portrait_netlist.py``), and each netlist copy is proved equivalent to its original.

The slice keeps the landscape slice's outline of 76.57 x 76.95 um, its grid and its staging columns, since its cells and SRAMs are the same. Its 420 pins move to the east edge, on M4 and spread evenly from south to north in the landscape's west-to-east order, so each lane's fill and result bits sit beside that lane and ``clk`` sits at the middle of the edge:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - east edge, from the south
     - pins
   * - lanes 0 and 1
     - ``fill_a_data``, ``fill_b_data`` and ``res_data`` bits 0 to 63, interleaved by bit
   * - control
     - ``fill_a_valid``, ``fill_a_addr``, ``fill_b_valid``, ``fill_b_addr``, ``rst_n``, ``scan_en``, ``scan_in``
   * - clock
     - ``clk``
   * - control
     - ``scan_out``, ``drain_valid``, ``drain_addr``, ``drain_op``, ``drain_fmt``, ``res_valid``
   * - lanes 2 and 3
     - the same data bits 64 to 127

The A pair stands on the west edge, mirrored to face the lanes, and the B pair faces it from the east side, 2.16 um inside the pin edge. Over an SRAM column only M6 runs east and west, so the pins' wires climb to M6 in that strip and cross the B pair. Every other place for the second pair puts an SRAM column between the lanes and one pair's pins, which would cost the SRAM read paths, where the pin paths have 40% of the period inside the slice to spare. Timed at 869 ps with the layout's extraction (the report of its ECO round), the portrait slice keeps 141.4 ps on its worst input path and 106.3 ps on its worst output path, against the landscape slice's 121 and 93 ps, so the crossing costs the pin paths nothing that shows.

The top's outline is derived from the column, from the same synthesis as the landscape block (11,579 cells in a slice and 30,559 in the top's own logic, table above). The strip starts as wide as the tag table with 14 um of rows and a halo on each side (40.68 um) and grows by sites until the column's south end holds the descriptor queue below slice 0 and the strip holds its 5,852 um2 of cells and three SRAMs at no more than 54%. That gives a strip of 44.06 um, a core of 120.64 x 368.01 um on the site, row and track grid, and a die of 123.34 x 370.71 um (45,722 um2, against the 47,900 um2 goal). The slices stand on a step of 88.944 um, which keeps each slice on the M4 track step of its pins and leaves channels of 11.99 um, with slice 0 starting 24.62 um above the die's south edge. The strip holds its logic at 38%. The queue's two SRAMs stand back to back on the south edge: the low half faces west into the rows below slice 0, where the crossing and the AHB-Lite logic sit next to their pins, and the high half faces east into 16 um of rows at the strip's south-east corner. The tag table stands mirrored in the middle of the strip, centred on the channel between slices 1 and 2 and facing the request, header and credit pins, with at least 14 um of rows on each side. It is the one macro that is flush with neither an edge nor another macro, and no SRAM stands against the east edge.

Every data, request, header and credit pin is on the east edge on M4. Each slice's 384 data bits (read return, peer receive and write data, interleaved by bit) stand beside that slice, about four M4 tracks apart, and the request, header and credit pins take 20 um centred on the channel between slices 1 and 2. The clocks, resets, AHB-Lite and scan pins stand on the south edge on M5, four tracks apart, from the queue's west side westward in the order ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``scan_en``, ``scan_in``, ``scan_out``. The engines on the east memory edge place the block mirrored about its vertical axis (MY), which puts the data edge on the west and keeps the byte order south to north.

The ``clk`` pin is at 70.18 um on the south edge, beside the queue. The trunk starts above the queue and runs north along the strip's west side, 3.16 um east of the slices, to the middle of the block, and the branches halve from there to the root clock gates beside each slice's clock pin and to the strip's register groups. The root gates, the branches' balance and the leads of the port registers and their gates are those of the landscape block. Each SRAM's clock buffer steps out of the macro the way its pins face, which puts it east of a mirrored SRAM. The grid is the landscape block's: the slice's M5 and M6 straps with its M6 supply pins, and at the top the same grid in the strip with M7 straps north and south over the whole block, crossing the slices' M6 pins every 5.4 um, as the top's supply pins.

The derivative's base is frozen once it is signed off at 1.10 GHz, and its 1.15 GHz revision is made by ECO rounds on that frozen base under the rules of the ECO revision above, with the 4% counted against the portrait base.

Verification
------------

The reference model is bit-exact, written in SystemVerilog so that the testbench runs it directly, and written apart from the RTL. The self-checking top-level testbench is written from the document *Interface*, and its runs are listed in the document *Design review* beside the findings that they cover. One run is the sustained workload, which prints ``FIGURE staged_beats_per_100_cycles`` and gives the activity for power. The ordering protocol between tags, credits, chunk slots and the peer stream is model-checked in Murphi, as the document *Protocol models* describes.
