Design review
=============

The plan was reviewed before design work by reading it against the requirements alone and working concrete cases through it by hand. Each fault below was shown with a failing case, and the plan was fixed for it. The last column names the testbench run (``+test=NAME``) or the model that covers the fault, and its result in the testbench runs of the sign-off of both levels (12 runs at the top and 11 at the slice, all passing in the bench check of the commit that added the last parts of ``order`` and ``starve``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - test or run, result
   * - R1
     - high
     - An engine whose result goes to the peer drained chunks in completion order. With chunk 0's read late, chunk 1 went first, the receiver had no slot for it, and both engines deadlocked.
     - Chunks whose result goes to the peer drain in sequence order. Local-bound chunks may pass.
     - ``ooo_peer`` (the peer model asserts sequence order), passes; Murphi message model, passes
   * - R2
     - high
     - 32 chunk numbers for 32 slots. With slots 0 to 31 full and chunk 0's A late, chunk 32 (number 0) mapped to chunk 0's slot and overwrote its B.
     - Peer credits are slot grants, one per beat of a mapped chunk. A number is mapped again only after its chunk's last peer beat is written.
     - ``peer_long`` (more than 32 chunks, a late A read, checked against the reference), passes; Murphi message model, passes
   * - R3
     - high
     - The throughput figure counted the drain pipeline fill, so even a pre-staged burst gave 93 against the goal of 95.
     - A chunk's busy window opens ``L`` cycles after its last operand's credit. The fabric grants 16 request credits so that reserved write credits do not stall back-to-back drains.
     - ``workload`` prints ``FIGURE staged_beats_per_100_cycles``, held to at least 95 in sign-off: 95 at the freeze, 96 since the credit return was set at 8 cycles (R15), in the first clean-checkout sign-off
   * - R4
     - medium
     - Four peer credits over a 7 to 9 cycle link loop capped a copy from the peer at 0.44 to 0.57 beats per cycle.
     - Slot-grant credits remove the peer queue, and the sequencer maps peer chunks ahead. Local B reads and peer chunks are never in flight together.
     - ``peer_copy`` prints the beat rate of a sustained copy from the peer: 92 beats per 100 cycles
   * - R5
     - high
     - A core reset alone in mid-traffic lost the fabric's read-return credits, left the request credit counter wrong, and reused a tag whose old return was still in the fabric.
     - ``rst_n`` also resets the ``clk`` ends of every fabric and link port (an integration rule), every credit is granted by its receiver after reset, and reads and beats in flight are discarded on both sides.
     - ``core_reset`` (the fabric and peer models reset their port ends with ``rst_n``, then full traffic and a doorbell in the first cycle after ``core_ready`` rises), passes
   * - R6
     - high
     - The upper address bits sat in ``hclk`` registers that the core read live. An ``hresetn`` alone, or a new value written with work queued, changed the addresses of queued descriptors.
     - A set-base descriptor carries the upper bits through the queue, and the sequencer applies it in order to its own copy.
     - ``setbase`` (a new base queued behind work) and ``ahb_reset`` (``hresetn`` alone in mid-traffic), both pass
   * - R7
     - high
     - The AHB slave's reset went through a two-flop synchronizer, so a transfer in the first cycle after ``hresetn`` rose was answered OKAY by logic still in reset and lost.
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed like an AHB-Lite input. Only its copy into the core is synchronized.
     - ``ahb_reset`` (an AHB write in the first cycle after ``hresetn`` rises, read back), passes
   * - R8
     - medium
     - A zero-length descriptor with ``fence`` never completed, because completion was its last write, and it blocked the queue.
     - A zero-length descriptor completes at decode.
     - ``order`` (a zero-length fenced descriptor followed by traffic), passes; Murphi message model, passes

Finding R9 came later, from the first runs of the testbench against the RTL, and changed the architecture, so it was worked through the same way before the fix went in.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - test or run, result
   * - R9
     - high
     - The drain reserved one request credit per beat 12 cycles before the write reached the port. With the fabric taking 2 to 8 cycles to return a credit, back-to-back drains needed 14 to 20 credits against 16, so the drain stalled with 8 to 11 credits at the port and reads slipped between a chunk's beats. The throughput figure stayed at 90.
     - The drain sends without reserving and keeps each beat in a 16-entry replay buffer. A write takes its credit at the port, reads leave a credit for every write in the drain, and a write that finds none is dropped and sent again in order.
     - ``starve``, ``setbase`` and ``core_reset`` exercise the replay and pass; ``workload`` prints 95; the last part of ``starve`` (two drops with a full drain line, then reads) passes. The Murphi message and pipeline models check the replay.

A second reading of the plan, again against the requirements alone, worked six more cases by hand. Each case was then given a test and run on the design as it stood, and the runs named below failed there wherever the case held. The fixes changed the interface (a new input ``req_done``, op 3 as peer restart) and three top units, and the slice is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - test or run, result
   * - R10
     - high
     - Two engines each queue a 64-chunk copy to the other and then a reduce with the other's data. Slots go to chunks in queue order, so neither engine gives the reduce a slot or grants a peer credit, and every request credit is held by a push that waits in the fabric. Both engines hang.
     - Fixed in the engine (specification, section "Exchange"): a push waits for push credits from the peer's receive grants on the new input ``prx_push_credit`` instead of holding a request credit in the fabric, the incoming stream has a slot ring of its own, and a second descriptor is active beside the sending one. The review of that change (table below) left a narrower usage rule: the send and the receive of one exchange step are queued next to each other, and a send that reads operand B locally goes in parts of at most 16 chunks.
     - ``make exchange-plain`` (two engines and their links) hung before the fix and passes after; the exchange Murphi model completes with the fix and deadlocks in each copy without one of its three parts; ``exchange-parts``, ``exchange-restart``, ``exchange-reset``, ``exchange-local-b`` and the runs of the table below pass in CI
   * - R11
     - high
     - A descriptor completed when its last write was sent. A later descriptor with ``wait`` could then read the address before the fabric had performed the write, and software could see ``COMPLETED`` before the data.
     - The fabric reports every write performed on ``req_done``, in order. Completion, ``wait``, ``fence`` and ``COMPLETED`` wait for the reports.
     - ``order`` with a fabric memory that changes only at the report: failed before the fix (a waiting descriptor started with its predecessor's writes unreported, and ``COMPLETED`` ran ahead), passes after; the last part of ``order`` (a 1 beat copy whose report is held) passes
   * - R12
     - medium
     - Each end of a port synchronizes the release of ``rst_n`` on its own. The engine granted read-return credits in the cycle after its release, so a router port released two cycles later lost them, and the write rate dropped for good.
     - The interface bounds the release skew at 2 cycles either way, and every receiver grants its first credit from the fourth cycle after its own release.
     - ``core_reset`` with the fabric's and the peer's ends released 2 cycles before and after the engine: failed before the fix (``rtn_credit`` at ``E2+2``, one credit lost), passes after; every run checks the first grant
   * - R13
     - medium
     - A write to the peer's memory and a push into the peer's staging looked the same at the port, so the engine, the fabric and the link could each count the peer stream differently.
     - Every write with ``req_peer`` is a push and advances the stream's number. Data meant for the peer's memory is placed there by the peer's own copy from its stream.
     - ``peer_copy`` opens with a copy to the peer followed by reduces to the peer, checking tags and addresses: passed before and after, since the design already worked this way
   * - R14
     - high
     - After a core reset of one engine alone, it counted its peer stream from 0 while the other engine went on from where it was, so the next chunk found no slot and both hung.
     - A peer restart descriptor (op 3) waits like ``wait`` and sets both stream numbers to 0. The interface says when software queues it, and that both engines are reset if chunks were in flight.
     - ``peer_restart`` (each side restarting after 13 chunks): failed before the fix (a push with chunk 13 where 0 was expected), passes after
   * - R15
     - medium
     - With credits reserved 12 cycles before the port, 16 request credits kept one write a cycle only if the fabric returned a credit within 3 cycles, and the plan set no bound on that time.
     - The reservation had already gone with R9. The interface bounds the credit return at 8 cycles, and the workload runs at that bound.
     - ``workload`` with every credit returned after exactly 8 cycles: 96 in sign-off's bench

The readings also checked and found sound the read-return credit loop (7 cycles against 8 credits), tag reuse after the table read, the staging organization and port use, the request issue loop, the port budgets, SRAM timing, the slice and strip areas, the pin counts on every edge, the IR split, idle power at SS and the SLVT share. The insertion delay estimate of 500 to 550 ps against 595 ps was flagged as tight, and LVT clock buffers are allowed for it.

Exchange change
---------------

The exchange change (push credits, two slot rings and two active descriptors) was reviewed from the specification and interface alone, without the RTL, the testbench or the models. The faults below were fixed in the documents, and the RTL was built to the amended rules. Each test was also run on a throw-away copy of the RTL with its rule broken, and the last column gives how that copy failed. The copies are not kept. ``order``, ``setbase`` and ``core_reset`` are bench runs, and the ``make`` targets run two engines and their links.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - id
     - severity
     - failing case
     - fix
     - test or run, result
   * - X1
     - high
     - A descriptor that completes at decode could be counted ahead of an older one that is popped but not started, so ``COMPLETED`` ran ahead.
     - Completions are counted by sequence number up to the oldest descriptor that holds a slot or a decode register.
     - Last part of ``order``: a zero-length receive behind a one-chunk copy that waits for a local slot, with ``COMPLETED`` read all through and held to the descriptors whose writes are reported. Passes. A copy whose count passes over an unstarted decode register fails it, with ``COMPLETED`` at 21 while nothing is done and the sequencer's own count assertion failing, and fails the earlier parts of ``order`` as well.
   * - X2
     - high
     - Any descriptor between the send and the receive of one exchange step can hang both engines.
     - A usage rule: the send and receive of a step are queued next to each other.
     - ``make exchange-between``: steps of 20-chunk parts in either order, with local copies and reduces between them. Passes. A copy that keeps one active descriptor hangs.
   * - X3
     - medium
     - An order list of 8 runs could fill and deadlock an exchange.
     - The list was replaced by sequence numbers, which have nothing to fill.
     - None, since nothing can fill.
   * - X4
     - medium
     - A set-base popped while an older receive still takes slots could move the receive's later addresses.
     - A decode register takes the full addresses at the pop.
     - Last part of ``setbase``: a set-base and a copy behind a 20-chunk receive that waits for the peer. The copy finishes first, and the receive's later reads and writes are checked. Passes. A copy that applies the base at allocation sends a read at the new base here, and fails the earlier part of ``setbase`` as well.
   * - X5
     - high
     - With a forward and a send active together, chunks were numbered at allocation, so the outgoing stream left queue order.
     - The outgoing stream is in queue order, and a younger peer-bound descriptor waits for the older one's last slot.
     - ``make exchange-forward``: a forward and a send active together on ``engine_x``, checked at its pushes and at ``engine_y``'s two receives. Passes. A copy that lets the two allocate in turn pushes the send's first chunk as chunk 1.
   * - X6
     - low
     - The drain latency and the throughput figure ignored the wait for push credits.
     - A peer-bound chunk's first write is at least 14 cycles after its covering ``prx_push_credit``, and its ready cycle ``R`` includes that credit and the ``R`` of the peer-bound chunk before it.
     - The bench checks the drain timing of every peer-bound chunk from its covering credit, and the exchange runs check that none is written sooner than 14 cycles after it. ``workload`` gives 100 (94 to 96 by the old ``R``) at seeds 1 to 10 of the simulator. Copies that take the credit a cycle later or earlier fail ``order``, and the earlier one fails ``make exchange-parts`` too.
   * - X7
     - low
     - Two rings halve the slots of each kind of traffic, which bounds the latencies that full rate absorbs.
     - The specification states the bounds.
     - None, since the bounds are figures of the specification.
   * - X8
     - low
     - A peer chunk whose credits were not yet granted did not count as in flight, so local B reads could start beside it.
     - A chunk's B beats count as in flight from its slot's allocation.
     - Last part of ``core_reset``: a receive and a reduce with local B rung at ``core_ready``, then the same pair active together behind another local-B reduce. Passes. A copy that counts peer beats from their credits at the port starts the reduce's B reads while the receive's credits go out, and a copy without the B-kind check at allocation fails as well.
   * - X9
     - low
     - A peer restart queued while the other engine was in reset let its receive's credits be lost with the link.
     - The usage rule waits for ``STATUS.core_ready`` of the reset engine.
     - ``make exchange-ready``: ``engine_y``'s restart is rung in the ``hclk`` cycle after ``engine_x``'s ``core_ready`` reads 1, and its first push credit reaches ``engine_x`` at E2+32 (E2+79 in ``exchange-reset``). Passes. A copy that takes push credits only from 40 cycles after its reset hangs.

In the first part of the X8 run the receive takes its slot about ten cycles after E2, once the grants are already open. The window in which the review found the fault, between the slot and the first grant, is reached only in the second part, where the older reduce holds the receive back until both are active.

Portrait derivative
-------------------

The plan of the portrait derivative was read once against the requirements, with the landscape block's specification and flow scripts beside it, hunting what breaks when the outline is turned while rows and macros stay upright. Three faults were shown by hand and the plan was fixed for each. The last column gives the run or check that settled each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - test or run, result
   * - D1
     - high
     - Turned with the floorplan, the upright tag table stood against the east edge with its 33.6 um side, which left slice 2's 384 data pins 37.2 um of edge (two M4 tracks a pin), and the queue SRAMs took 29.1 um of slice 0's span.
     - No strip SRAM against the data edge: the queue at the strip's south end below slice 0, the tag table inside the strip, mirrored to face the centre registers, with at least 14 um of rows on each side.
     - Floorplan trial (:doc:`../runs/portrait_trial_1`): no SRAM touches the east edge, the queue stands below slice 0, and the tag table has 15 and 16 um of rows beside it. The committed pin order gives each slice's data pins the 76.95 um beside it, about four M4 tracks a pin. The portrait top routed with no violation and passed the sign-off's routing, DRC and LVS checks.
   * - D2
     - high
     - Rows round the long side in 2.16 um steps, so the turned 126.63 x 377.73 um outline became 379.35 um tall, 48,037 um2, over the 47,900 um2 goal.
     - The outline is derived from the column: width from the slice and the strip on the site grid, height three times that on the row grid.
     - Die 123.34 x 370.71 um, 45,722 um2: the die area goals pass in both portrait sign-offs (5,892 and 45,722 um2). Own floorplan check: slice 54.6%, top 35.9% under its 54% ceiling, channels of 11.99 um measured along the column, and the check fails on a column with a 14 um channel (``make floorplan-column-fails``).
   * - D3
     - high
     - With the netlists kept as they are, the portrait views are also named ``cre_slice`` and ``cre_top``, so a chip with both outlines gets two layouts under one name, and the GDS merge keeps one of them.
     - The derivative's cells are ``cre_slice_portrait`` and ``cre_top_portrait`` in every view, from renamed copies of the frozen netlists, proved equivalent, built in their own folders.
     - Both renamed netlists proved equivalent to the frozen ones, the top with its slices' netlists under it (``make rename-equiv-cre_slice_portrait rename-equiv-cre_top_portrait``), and the proof fails on a changed gate. ``make portrait-names``: 18 views (netlists, DEF, LEF, Liberty, GDS and SPEF of both levels) hold no ``cre_slice`` or ``cre_top``, and the check fails on a DEF that does. ``make landscape-hashes``: the 22 landscape netlists, routed databases, DEFs and parasitics are byte-identical to release 1.1's.

The reading passed two smaller points to the designers. The floorplan check measured channels as gaps in x, which a column reads as negative and passes; it now measures along the axis the slices line up on, and ``make floorplan-column-fails`` shows it failing. The clock tree stage moved each SRAM's clock buffer toward the core's middle in x, which puts it inside a mirrored SRAM east of the middle; it now steps out the way the SRAM's pins face, which gives the landscape layouts byte for byte as before, and in the portrait top the buffers of the tag table and the queue's high half stand east of their macros and the low half's west of its macro.


Crossing and request port faults
--------------------------------

Three faults of the strip were found after release 1.2 by reading the RTL of the crossing and the request port against the document *Interface*, sections "Registers", "Resets" and "Fabric request port", and working each case through the RTL. The mends change when ``STATUS.core_ready`` rises, so the reset rules were worked through again by hand with them: an ``rst_n`` pulse shorter than an ``hclk`` cycle, an ``hresetn`` during a core reset, an ``hresetn`` alone and a core reset alone in mid-traffic. Each test below failed on the RTL before the mends and passes on it after them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - test or run, result
   * - C1
     - high
     - Two synchronizers of ``rst_n`` on ``hclk``, one for ``core_ready`` and one for the crossing's write side, released an edge apart. A doorbell whose data phase came in the cycle between them was answered OKAY and counted in ``ISSUED``, but never written, so ``COMPLETED`` stayed one short for good.
     - ``core_ready`` is taken from the write side's reset synchronizer through two more flops, so it rises two edges after the write side leaves reset (at the fourth ``hclk`` edge that sees ``rst_n`` high).
     - ``make release-race`` holds each synchronizer's first stage an edge late in turn and rings a doorbell in each of 8 cycles around the release. Before: "doorbell answered OKAY 0 edges after the release, then ISSUED 1 and COMPLETED 0". After: every OKAY doorbell completes, every refused one is counted nowhere.
   * - C2
     - medium
     - After an ``hresetn`` of one cycle with the crossing's pointers at 4 (modulo 8), the write side's copy of the read pointer still held 4 for two edges and made the empty crossing read as full, so a doorbell in the first cycle was refused.
     - The copy of the read pointer is cleared by ``hresetn`` with the write pointer.
     - ``ahb_reset`` ends with that case. Before: "doorbell in the first cycle after a one-cycle hresetn was refused". After: accepted, counted and completed.
   * - C3
     - low
     - The request port's assertion counted the report of the cycle before as outstanding, so it fired with 511 writes outstanding where a write and a report shared a cycle, which the interface allows.
     - Both assertions count at the ports, a write ahead of a report in its own cycle, and the testbench's fabric keeps the same rule.
     - ``peer_copy`` ends with a receive of 1500 beats whose reports come 900 to 1000 cycles late unless 511 writes would be outstanding. Before: the assertion fired. After: passes with 511 outstanding at most.
