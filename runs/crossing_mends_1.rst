Crossing and request port mends, 2026-12-22, commits d9ca837 to e4a359c
=======================================================================

Three faults of the strip, found against the document *Interface*, were mended in one change of the RTL (commit d9ca837), and every top was laid out again in one pass. The slices did not change.

Faults and tests
----------------

1. ``core_ready`` came from a plain synchronizer of ``rst_n`` on ``hclk``, and the crossing's write side from a second, reset synchronizer of the same pin. Nothing orders the two, so ``core_ready`` could rise an edge before the write side left reset, and a doorbell in the cycle between them was answered OKAY, counted in ``ISSUED`` and never written. ``core_ready`` now comes from the write side's reset synchronizer through two more flops, so it rises two edges after the write side, at the fourth ``hclk`` edge that sees ``rst_n`` high, and its asynchronous fall still reaches the bus only through two flops.
2. The write side's copy of the read pointer had no reset. After an ``hresetn`` of one cycle with the pointers at 4, it held 4 for two more edges, and a doorbell in the first cycle saw the new write pointer against it and read the crossing as full. The copy is now cleared by ``hresetn`` with the write pointer (``cre_sync_clear``).
3. The request port's assertion compared the writes at the port with ``reported``, which trails ``req_done`` by two cycles, so it took the report of the cycle before as outstanding and fired at 511 outstanding writes in a cycle that carried a write and a report. Both assertions now compare with the reports up to the cycle before the current one (``writes_done``), a write counting ahead of a report in its own cycle. The testbench's fabric model checks the limit by the same rule, which was one looser before.

Zero-delay simulation releases every synchronizer of a pin at the same edge, so the first fault needs a bench of its own that holds one synchronizer's first stage at 0 over the release edge. ``make release-race`` (``tb/cre_release_race_tb.sv``) does so for each synchronizer in turn and rings a zero-length doorbell in each of the 8 cycles from the release on, with a core reset between rounds. Every doorbell answered OKAY must then be counted in ``ISSUED`` and ``COMPLETED``, and every refused one in neither. The other two tests end existing runs of the sign-off's bench, which has its twelve runs: ``ahb_reset`` ends with the one-cycle ``hresetn`` and a doorbell whose address phase is in its first cycle after, and ``peer_copy`` with a receive of 1500 beats whose reports come 900 to 1000 cycles late unless 511 writes would be outstanding without one.

Each test was run on the RTL of the commit before the mends (49bd084) with the new benches, and on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - test
     - before the mends
     - after them
   * - ``make release-race``
     - ``ERROR 123.570 ns: doorbell answered OKAY 0 edges after the release, then ISSUED 1 and COMPLETED 0``, ``RACE FAIL: 1 errors``
     - ``RACE PASS``; 16 rounds, the first OKAY 3 edges after the release with the reset synchronizer held and 2 with the ``core_ready`` one held
   * - ``ahb_reset``
     - ``BENCH FAIL ahb_reset: 1 errors, first: doorbell in the first cycle after a one-cycle hresetn was refused``
     - passes
   * - ``peer_copy``
     - ``%Error: cre_req.sv:136: Assertion failed in cre_tb.dut.u_req``
     - passes, ``writes outstanding at most: 511 of 511``

On the mended RTL, ``signoff run signoff/cre_top.toml --only lock,design,bench,mutants,coverage`` passed: bench 16 of 16, coverage 100% of lines and 99.3% of branches, mutants 30 of 30 in the full draw and 17 of 20 in the control draw. The three survivors are those of release 1.2 (97, 98 and 100). The ten ``exchange`` targets passed too.

The core reset run rang its first doorbell by the old rise of ``core_ready``, and failed on the mended RTL ("doorbell in the first cycle after core_ready rose was refused"). It now rings with its data phase in the first cycle after the fourth edge, which the interface states.

Layout pass
-----------

Synthesis of the mended top and every top layout were rerun from the committed scripts, 4 threads a stage. The slices' netlists, routed databases, DEFs and parasitics came out byte-identical to release 1.1's, and every top file changed. The portrait top's clock tree step stopped on the first pass:

::

    chain 9 on clk: 3542 flops, 187 changes of clock gate
    Error: 10_cts.tcl, 95 invalid command name "NULL": a call before this one found nothing

Timing repair in the portrait top's placement had replaced chain 10's stitched output buffer ``scan_out_10_buffer`` with a buffer of its own, and the step looked the buffer up by name. In the landscape top the same repair had put a buffer behind it and kept it. The step now traces each chain's end back from its ``scan_out`` port through whatever buffers drive it (commit e4a359c). The landscape top's clock tree stage was rebuilt with the change, and its routed files came out byte-identical to the first pass.

The layout figures below are the flow's own, from its logs after detailed routing (base) and after each ECO round, with estimated SRAM timing. Sign-off's figures are in the record of the sign-off run.

.. list-table::
   :header-rows: 1

   * - layout
     - period
     - setup at SS
     - hold at FF
     - router violations
     - round
   * - ``cre_top`` base
     - 0.909 ns
     - +53.9 ps
     - +10.2 ps
     - 0
     - \-
   * - ``cre_top`` 1.15 GHz
     - 0.869 ns
     - +21.2 ps
     - +10.2 ps
     - 0
     - changed nothing
   * - ``cre_top`` 1.20 GHz
     - 0.833 ns
     - -14.8 ps before, +14.3 ps after
     - +5.5 ps
     - 0
     - 112 cells resized, 0.23% touched
   * - ``cre_top_portrait`` base
     - 0.909 ns
     - +33.9 ps
     - +8.2 ps
     - 0
     - \-
   * - ``cre_top_portrait`` 1.15 GHz
     - 0.869 ns
     - +17.5 ps
     - +8.1 ps
     - 0
     - changed nothing

Global routing of the landscape top ended with no overflow (M4 the busiest layer at 21%). ``runs/freeze_landscape.sha256`` and ``runs/freeze_portrait.sha256`` hold the hashes of this pass.
