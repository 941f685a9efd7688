First synthesis and the lane count, 2026-12-19
==============================================

We synthesized both levels at 0.909 ns with the ASAP7 slow corner in RVT and LVT (``make synth-slice``, ``make synth-top``). Registers are kept one for one, every flip-flop is a type with a scan twin, and register groups of 16 bits or more with a shared enable got a clock gate. The slice netlist had sha256 ``bdc01c49c992`` and the top netlist ``e89337942d5e``. At the top the slice is a hardened block, so the top's count is its own.

======================  ========  ========  ==========  ===========  ============  ===========
level                   cells     logic     flip-flops  clock gates  macros        area (um2)
======================  ========  ========  ==========  ===========  ============  ===========
``cre_slice``           11,262    8,504     2,609       145          4 SRAMs       2,705
``cre_top`` (own)       25,975    15,486    10,154      328          3 SRAMs       5,266
======================  ========  ========  ==========  ===========  ============  ===========

The synthesis estimate met 909 ps in the slice with 3 ps to spare, and missed it by 4 ps in the top on the scan pass-through from a slice's ``scan_out`` to the top's port, which synthesis timed against a black box with no view. Placement later met both (see the records of the top placement and of flat timing). No SLVT cell is used, and LVT is 15.8% of the slice's cells and 16.6% of the top's.

Lane count
----------

The specification allows 2 to 4 lanes a slice and plans 4. One lane alone came to 2,737 cells, so the slice is about 300 cells of staging control and pin registers plus 2,700 cells for each lane. Its estimate of 25,000 cells is well above what even 4 lanes give:

=====  ================  ===============================
lanes  slice cells       reduce rate
=====  ================  ===============================
2      about 5,800       half a beat per cycle
3      about 8,500       three quarters of a beat
4      11,262 (built)    one beat per cycle
=====  ================  ===============================

We keep ``LANES`` at 4. It is the count nearest the estimate, and the only one that keeps one beat per cycle for reductions. The counts for 2 and 3 lanes are scaled from the lane's own count and were not synthesized.

The top's own count is 62% over its estimate of 16,000. Most of it is flip-flops on the 512-bit paths (port registers and the return and peer data delay below each slice, the result and write data registers) and the per-slot tables of the sequencer, which the plan's estimate did not count bit by bit. The locked size bar allows up to 48,000 cells, so this stands.
