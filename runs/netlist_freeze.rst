Netlist freeze of the base revision, 2026-12-20
===============================================

The base revision's netlists and routed databases are frozen at commit e244d69. From this commit on, the RTL, the floorplan, the pins, the macros, the power grid and the clock tree of both levels stay as they are, and the 1.15 GHz revision changes the routed databases only by ECO rounds (``eco/``), as requirement 8 of the customer's requirements asks.

The freeze rests on two clean-checkout runs of ``make signoff RECORD=1``: the run on commit 3b00368 (record :doc:`make_signoff_3`) and the run on e244d69 (record :doc:`make_signoff_4`), which gave ``SIGNOFF PASS`` at both levels. Between the two commits only testbench, document and make-include files changed, and both runs built byte-identical netlists, DEFs, parasitics and routed databases. The GDS files differ only in the time stamps that the stream writer puts in them.

What is frozen
--------------

``make final-cre_slice views-cre_slice final-cre_top views-cre_top THREADS=4`` rebuilds these from a checkout of e244d69 (``make signoff`` runs the same targets first):

===========================================  ====================================================================
file                                         sha256
===========================================  ====================================================================
``build/cre_slice/synth/cre_slice.v``        ``e2c1b4cc5b5f9eae700a380fdd93b8fb1da52b46afcfd1a38786298cd58b4dcf``
``build/cre_slice/final/cre_slice.v``        ``a7f66f895153da38924dc636ab43066f961e9a0bb25b8424cbc29144f569a250``
``build/cre_slice/pnr/13_finish.odb``        ``0e905020ee99b75781f0831bb4af721dade9f1c7b7bf87dbab7d88539b59e1b1``
``build/cre_slice/final/cre_slice.def``      ``0ccc7c0f0248704929a3105fb080c6732229521e18bb536640348ea6af555238``
``build/cre_slice/final/cre_slice.spef``     ``70e399ee39cf2e14e30fdc58a1b67109493db6bd5841cc50cd45e9a4a586fe90``
``build/cre_top/synth/cre_top.v``            ``247ad5bc131205ae0e099cf40bc8e93615c80283dd6c6a8d8e2177a84b332f0f``
``build/cre_top/final/cre_top.v``            ``c4659eaad53b9c6ead7bf6be9d21b031672c9486b5219bb3a04bda3ae982865d``
``build/cre_top/pnr/13_finish.odb``          ``7c60a7e80355808ff7ab25dc234058ea8e9426ab755994083cc9f7480305b5a1``
``build/cre_top/final/cre_top.def``          ``c34018b656bda5e1a0572da15db75fe98bda8e2926679cfc7b62131dcceaeb3a``
``build/cre_top/final/cre_top.spef``         ``483b0f2433c362935cbdf0ecebc9cee23ae11d6dbdc3d4b6bb68326c3cce5246``
===========================================  ====================================================================

The slice's files are the same as those of every slice build of this day, so the slice's ECO round of :doc:`eco_slice_1` was made on the frozen slice.

The files that decide them, and so stay fixed, are ``rtl/``, ``macros/``, ``design.json`` and ``designs/``, the synthesis script in ``tools/``, ``constraints/cre_slice.sdc`` and ``constraints/cre_top.sdc`` (read at 0.909 ns), and the layout stages in ``flow/`` with each level's settings, outline, macros, pins, power grid and clock tree scripts. ``signoff lock`` in the working tree reports ``LOCK PASS`` (0 of 2 locked files missing or changed).

What the freeze ends
--------------------

The closure work since the RTL freeze record: the exchange fixed in the engine (findings R10 and X1 to X9 of the document *Design review*), the top's hold buffers fixed at their cause (:doc:`top_hold_1`, from 9,550 hold buffers to 5,434 in the frozen top), the top's placement density of 0.55 and the scan enable step at global route (:doc:`make_signoff_3`). Figures of the frozen layouts are in :doc:`make_signoff_4`.

Testbench at the freeze
-----------------------

The exchange change rewrote the sequencer and the chunk unit, so the mutant draw at the top changed with it. In the frozen base's sign-off the top's benches caught 29 of 30 mutants in the full draw and 17 of 20 in the control draw, and the slice's 30 of 30 and 20 of 20. CI on commit bdad53e, after the change to ``core_reset``, passed the same bars. The four that survive at the top:

- 8, the compare that lets the next peer-bound chunk go in the cycle that takes the current one, stuck at 0. The next chunk then goes one cycle later, which a chunk of two or more beats hides behind the drain. Only back-to-back peer-bound chunks of one beat would show a cycle without a write, and no run checks that the drain follows such a chunk with no gap, which the interface states. This is a weakness of the testbench.
- 97, the decode registers' term of the control clock gate's busy signal, and 98, a slice gate's activity counter reset to 1. These only keep a clock running longer.
- 100, the compare that closes a peer chunk number's entry, which changes no output, as the RTL freeze record shows for its earlier place in the draw.
