Runs
====

One row for each run that decided something. Timing is setup at SS with the 5% derates, in ps; hold is at FF. A dash is a figure that the stage does not give. Placement figures use ideal clocks and estimated parasitics, and rest on typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 9 9 9 9 8 10

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`synthesis_1`
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,705 / 5,266
   * - :doc:`top_place_1`
     - ``cre_slice``
     - legal placement
     - +35.9
     - 0
     - \-
     - \-
     - \-
     - 2,968
   * - :doc:`top_place_1`
     - ``cre_top``
     - legal placement
     - +21.6
     - 0
     - \-
     - \-
     - \-
     - 29,976
   * - :doc:`flat_timing_1`
     - flat
     - legal placement
     - +21.6
     - 0
     - \-
     - \-
     - \-
     - \-
   * - :doc:`top_route_1`
     - ``cre_slice``
     - GDS
     - +55.7
     - 0
     - +3.2
     - 0
     - 0
     - 3,150
   * - :doc:`top_route_1`
     - ``cre_top``
     - GDS
     - +83.0
     - 0
     - +6.9
     - 0
     - 0
     - 31,778
   * - :doc:`top_route_1`
     - flat
     - GDS
     - +55.7
     - 0
     - +6.9
     - \-
     - \-
     - \-
   * - :doc:`slice_signoff_1`
     - ``cre_slice``
     - sign-off, PASS
     - +72.2
     - 0
     - +3.6
     - 0
     - 0
     - 2,002
   * - :doc:`top_signoff_1`
     - ``cre_top``
     - sign-off, IR drop 2.02%
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - :doc:`own_checks_1`
     - flat
     - GDS, M7 at 5.4 um
     - +55.7
     - 0
     - +7.5
     - 0
     - 0
     - \-
   * - :doc:`top_signoff_2`
     - ``cre_top``
     - sign-off, all but record
     - +72.6
     - 0
     - +6.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`idle_power_1`
     - flat
     - power, idle 10.4%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`review_2`
     - ``cre_top``
     - testbench, second review
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`make_signoff_1`
     - ``cre_slice``
     - clean-checkout sign-off, PASS
     - +72.2
     - 0
     - +3.6
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`make_signoff_1`
     - ``cre_top``
     - clean-checkout sign-off, PASS
     - +53.2
     - 0
     - +4.5
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`make_signoff_1`
     - flat
     - own checks, idle 10.74%
     - +48.3
     - 0
     - +4.3
     - \-
     - \-
     - \-
   * - :doc:`make_signoff_2`
     - ``cre_slice``
     - clean-checkout sign-off, PASS
     - +72.2
     - 0
     - +3.6
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`make_signoff_2`
     - ``cre_top``
     - clean-checkout sign-off, PASS
     - +53.2
     - 0
     - +4.5
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`eco_slice_1`
     - ``cre_slice``
     - ECO at 0.869 ns, sign-off PASS
     - +32.2
     - 0
     - +9.2
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`eco_slice_1`
     - ``cre_top``
     - ECO trial at 0.869 ns, slack only
     - +29.2
     - 0
     - +4.5
     - \-
     - 0
     - \-
   * - :doc:`eco_checks_1`
     - flat
     - ECO trial at 0.869 ns, own checks
     - +15.7
     - 0
     - +9.9
     - \-
     - \-
     - \-
   * - :doc:`top_hold_1`
     - ``cre_top``
     - GDS, hold buffers 5,286 (9,550)
     - +57.2
     - 0
     - +11.1
     - 0
     - 0
     - 31,616
   * - :doc:`exchange_release_1`
     - ``cre_top``
     - legal placement
     - -24.5
     - -28.8
     - \-
     - \-
     - \-
     - 30,978
   * - :doc:`make_signoff_3`
     - ``cre_slice``
     - clean-checkout sign-off, PASS
     - +72.2
     - 0
     - +3.6
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`make_signoff_3`
     - ``cre_top``
     - clean-checkout sign-off, PASS; own reset check failed on its bench
     - +60.8
     - 0
     - +9.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`make_signoff_4`
     - both
     - clean-checkout sign-off of the frozen base, PASS at both levels
     - +72.2 / +60.8
     - 0
     - +3.6 / +9.3
     - 0
     - 0
     - 5,892 / 47,832 (die)
   * - :doc:`make_signoff_4`
     - ``cre_slice``
     - ECO at 0.869 ns, sign-off PASS
     - +32.2
     - 0
     - +9.2
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`make_signoff_4`
     - ``cre_top``
     - ECO at 0.869 ns, sign-off PASS, round changed nothing
     - +36.8
     - 0
     - +9.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`netlist_freeze`
     - both
     - netlist freeze at e244d69
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`drain_gap_1`
     - ``cre_top``
     - testbench, mutant 8 caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`release_1_0`
     - ``cre_slice``
     - release 1.0, base, sign-off PASS
     - +72.2
     - 0
     - +3.6
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`release_1_0`
     - ``cre_top``
     - release 1.0, base, sign-off PASS
     - +60.8
     - 0
     - +9.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`release_1_0`
     - ``cre_slice``
     - release 1.0, ECO at 0.869 ns, sign-off PASS
     - +32.2
     - 0
     - +9.2
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`release_1_0`
     - ``cre_top``
     - release 1.0, ECO at 0.869 ns, sign-off PASS
     - +36.8
     - 0
     - +9.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`eco_1200_1`
     - ``cre_slice``
     - 1.20 GHz round at 0.833 ns, sign-off PASS
     - +28.2
     - 0
     - +9.2
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`eco_1200_1`
     - ``cre_top``
     - 1.20 GHz round at 0.833 ns, sign-off PASS
     - +14.3
     - 0
     - +9.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`release_1_1`
     - ``cre_slice``
     - release 1.1, 1.20 GHz grade at 0.833 ns, sign-off PASS
     - +28.2
     - 0
     - +9.2
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`release_1_1`
     - ``cre_top``
     - release 1.1, 1.20 GHz grade at 0.833 ns, sign-off PASS
     - +14.3
     - 0
     - +9.3
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`mutant_27`
     - ``cre_top``
     - testbench, mutant 27 caught at 0.833 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`portrait_trial_1`
     - ``cre_slice_portrait``
     - global route
     - +50.3
     - 0
     - +8.1
     - 0
     - \-
     - 5,892 (die)
   * - :doc:`portrait_trial_1`
     - ``cre_top_portrait``
     - global route
     - +51.9
     - 0
     - +10.5
     - 0
     - \-
     - 45,722 (die)
   * - :doc:`portrait_base_1`
     - ``cre_slice_portrait``
     - GDS, sign-off
     - +59.1
     - 0
     - +6.0
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`portrait_base_1`
     - ``cre_top_portrait``
     - GDS, sign-off
     - +62.0
     - 0
     - +10.6
     - 0
     - 0
     - 45,722 (die)
   * - :doc:`portrait_eco_1`
     - ``cre_slice_portrait``
     - 1.15 GHz round, sign-off
     - +19.1
     - 0
     - +9.1
     - 0
     - 0
     - 5,892 (die)
   * - :doc:`portrait_eco_1`
     - ``cre_top_portrait``
     - 1.15 GHz, unchanged, sign-off
     - +22.0
     - 0
     - +10.6
     - 0
     - 0
     - 45,722 (die)
   * - :doc:`release_1_2`
     - all ten
     - GDS, sign-off: 10 of 10 and 85 of 85 steps in the third run (8 of 10 in the first two)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`copy_rate_1`
     - ``cre_top``
     - RTL simulation, local copy rate against read latency: 0.344 to 0.475 beat per cycle
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`drain_reset_mutant_1`
     - ``cre_top``
     - RTL simulation, drain latency after late credits: the drop flag set at reset caught in ``starve``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`crossing_mends_1`
     - ``cre_top``
     - GDS, flow's timing after the mends
     - +53.9
     - 0
     - +10.2
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`crossing_mends_1`
     - ``cre_top_portrait``
     - GDS, flow's timing after the mends (first pass stopped in the clock tree step)
     - +33.9
     - 0
     - +8.2
     - 0
     - 0
     - 45,722 (die)
   * - :doc:`make_signoff_5`
     - ``cre_top``
     - sign-off at 0.909 ns
     - +63.8
     - 0
     - +10.1
     - 0
     - 0
     - 47,832 (die)
   * - :doc:`make_signoff_5`
     - ``cre_top_portrait``
     - sign-off at 0.909 ns
     - +52.8
     - 0
     - +7.2
     - 0
     - 0
     - 45,722 (die)
   * - :doc:`make_signoff_5`
     - all ten
     - sign-off: 10 of 10 PASS, 86 of 86 steps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`make_signoff_5`
     - all ten
     - clean checkout of 13fedb1, release bars: 10 of 10 PASS, 86 of 86 steps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
