Clean-checkout sign-off after the exchange change, 2026-12-20
=============================================================

We cloned commit 3b00368 into an empty folder and ran ``make signoff RECORD=1`` with 4 threads. This is the first whole run on the RTL of the exchange change (push credits, two slot rings, two active descriptors), with the top's clock tree work of the hold record, the top's placement density of 0.55 and the scan enable step at global route. The ECO steps were not yet part of ``make signoff`` at this commit. Both levels gave ``SIGNOFF PASS``, and 14 of the 15 steps passed:

::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    === four-state reset: FAILED in 1 s
    PASS insertion delay 440.5 ps of 595, skew 64.3 ps of 100
    PASS idle standard-cell power is 10.74% of full load at SS, within the limit of 15%
    signoff: 14 passed, 1 failed

The lock check is not applicable in a clone that has no locked copy beside it. ``signoff lock`` in the working tree compares it (see the record of the netlist freeze).

The four-state reset check failed on its own bench, not on the design. The bench left the new input ``prx_push_credit`` unconnected, so the push credit count went unknown after reset and its bound assertion fired 439 times. The check's own verdict line still read ``XCHECK PASS: 443 cycles after release and 9 register reads, no unknown output``, but the simulator's exit status failed the step, as it must. Commit e244d69 ties the input low in that bench and in the scan bench, and the check passes again, with its failing case (``make reset-xcheck-fails``) still failing. The scan bench had passed with the input open, because shifting never reads the count.

Figures of this run
-------------------

==========================  =====================  =====================
figure                      ``cre_slice``          ``cre_top``
==========================  =====================  =====================
setup slack, SS             +72.2 ps               +60.8 ps
hold slack, FF              +3.6 ps                +9.3 ps
IR drop, VDD and VSS        0.81%, 0.45%           1.06%, 1.06%
port skew at SS, ``clk``    9.0 ps                 26.1 ps (limit 45.5)
power, workload at SS       30.89 mW               152.4 mW
cells after synthesis       11,571                 30,546
die area                    5,892 um2              47,832 um2 (goal 47,900)
mutants, all and control    30 of 30, 20 of 20     29 of 30, 17 of 20
coverage, lines, branches   100%, 100%             100% (996), 99.3% (420 of 423)
throughput goal             \-                     100 (at least 95)
==========================  =====================  =====================

The throughput figure is now 100, since the testbench counts a peer-bound chunk as ready only once its push credits cover it (the interface's definition after the exchange review). The top's three uncovered branches are the two ``else`` arms of ``ahb_ready`` in ``cre_ahb`` and one arm in ``cre_seq`` (line 397).

Flat timing of the routed levels, in ps, every slice with its own parasitics:

=====  ======  ==========  =========
mode   corner  flat setup  flat hold
=====  ======  ==========  =========
func   SS      +55.7       +27.1
func   TT      +195.8      +16.2
func   FF      +243.6      +7.6
shift  SS      +217.9      +27.1
shift  TT      +416.5      +16.2
shift  FF      +522.4      +7.6
=====  ======  ==========  =========

The worst flat setup path is inside a slice, as before. The top's own paths have +66.5 ps at SS. Clock insertion delay flat at SS is 376.2 to 440.5 ps over 21,088 pins and skew 64.3 ps (31.5 ps before the hold work). SLVT share is 4.63% in the slice and 3.79% flat. Idle standard-cell power is 10.74% of full load (2.79 of 25.95 mW), and 3.59% for a slice alone. Scan shifts through all 12 chains of the routed netlists, and the floorplan checks pass on both levels.
