Second clean-checkout sign-off of both levels, 2026-12-20
========================================================

We repeated ``make signoff RECORD=1`` on a clean checkout of commit ec7a98a, with 4 threads, after the testbench changes recorded in the RTL freeze record (directed lane adder sums, the quiet outputs from the second edge after ``rst_n`` falls, every replay entry replayed, and ``core_reset`` independent of the seed). The RTL, constraints and flow were those of the first run (record of the first clean-checkout sign-off). Both levels gave ``SIGNOFF PASS`` again, and all 15 steps passed.

::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed
    PASS insertion delay 390.3 ps of 595, skew 31.5 ps of 100
    signoff: 15 passed, 0 failed

The layouts came out the same, and every figure that the runs record in ``runs/signoff.csv`` is equal to the first run's, the throughput of 96 included, as are the flat timing, the clock tree, the Vt shares and the idle power. Only the testbench's results moved:

=======================  ====================  ====================
figure                   first run (8f2f9fb)   this run (ec7a98a)
=======================  ====================  ====================
slice mutants, all       27 of 30              30 of 30
slice mutants, control   17 of 20              20 of 20
top mutants, all         26 of 30              28 of 30
top mutants, control     16 of 20              16 of 20
gate simulation          22 and 24 items       22 and 24 items
=======================  ====================  ====================

The six mutants that survive at the top are listed in the RTL freeze record. What the first run left out (DRC on a sample of windows, LVS without device extraction, typical-only SRAM views) holds here too.
