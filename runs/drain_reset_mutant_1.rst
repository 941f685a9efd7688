The drain's drop flag set at reset, 2026-12-22
==============================================

A one-line change of ``rtl/cre_drain.sv`` passed every test in CI at commit a4237b6: the reset value of the drain's drop flag (``kill <= 1'b0;`` in the reset branch) made 1. This record gives what the change does at the ports, the test that now catches it and the runs. The RTL did not change.

What it does
------------

With the flag set at reset, the drain treats the first cycle after the reset as a drop: it sets its stall flag, which holds until the request credit counter is not zero. The drain then sends no beat into the slices until the engine holds a request credit, where the RTL sends a beat without one and lets its write take a credit at the port. Once the engine has held a credit, the two behave alike. The fabric grants its 16 credits from the fourth cycle after its release, and every earlier run had them in hand long before the first chunk was ready, so no output changed. The change shows only when the first credits after a reset come while a chunk's first beat is on its way through the drain: the write leaves 13 cycles after the first credit instead of 12 cycles after the chunk's ready cycle. Setting the stall flag at reset (``stall <= 1'b1;``) does the same a cycle later.

The bench's drain latency check did not see it, because it lifted itself whenever the engine had held no credit in some cycle between the chunk's ready cycle and its first write, on the ground that a write dropped at the port restarts 13 cycles after the next credit. No write can have been dropped when every earlier ready chunk was already written, since a drop needs a write at the port.

The test
--------

- The fabric model can hold the 16 credits of a reset (``initial_hold``).
- The scoreboard counts the beats of ready chunks not yet written. For a local-bound chunk that finds none left at the start of its ready cycle, the drain latency check now lifts itself only for a cycle without a credit from the chunk's due cycle (ready cycle plus 12) on. Peer-bound chunks keep the old rule.
- ``starve`` ends with three core resets. After each, the fabric holds its credits, a receive of one 4-beat chunk to local memory is queued, and the credits are granted from 0, 4 and 8 cycles after the chunk's ready cycle. Each round checks that the engine held no credit in the ready cycle and one in the due cycle, so the case is really made.
- ``make drain-reset-fails`` (in CI) runs ``starve`` on an RTL copy with the flag set at reset and must see the drain latency error. It was also seen to fail, as it must, when its run was pointed at ``idle``, which does not make the case.
- The document *Interface*, section "Staging, release and drain", now states the drain latency rule with the credit taken at the port.

Runs
----

All on the working tree of a4237b6 with the new bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - the 12 bench runs, RTL as it is, at 0.909, 0.869 and 0.833 ns
     - 36 of 36 ``BENCH PASS``; ``starve`` prints "last write at ready +15" in each round, so the first write was at ready +12
   * - ``starve``, drop flag set at reset
     - ``BENCH FAIL starve: 3 errors, first: drain latency: chunk 0 of descriptor 0 ready in cycle 11216, first write in cycle 11231, drain idle with credits in cycle 11228``
   * - ``starve``, stall flag set at reset
     - the same first error, 3 errors
   * - scratch copy of the scoreboard that prints each first write checked under the new rule and lifted under the old one, all 12 runs at 0.909 ns
     - 3, all in the new part of ``starve``; no other run changes what it checks
   * - ``signoff run signoff/cre_top.toml --only lock,design,bench,mutants,coverage``
     - all five pass; mutants 30 of 30 and 17 of 20 (control), the same survivors 97, 98 and 100; coverage 100% of lines, 99.3% of branches
   * - the same for ``cre_slice``
     - all five pass; mutants 30 of 30 and 20 of 20
   * - the same for ``cre_top_1200``
     - all five pass; mutants 30 of 30 and 17 of 20
   * - ``make copy-rate``
     - every figure equal to the record *Local copy rate*

The layouts, netlists and sign-off figures of the README do not depend on the bench and were not rebuilt. ``make signoff`` was not run on this change.

CI (``env -u HOME .ci/run`` on a clean clone of commit 63b30c4, which holds this change) passed 25 of 25 steps in 6 min 53 s, ``make drain-reset-fails`` among them.
