Idle power, 2026-12-20
======================

The specification holds idle standard-cell power to at most 15% of full load at SS, 100 C. We take both figures from the sign-off's own power check on the final netlists and extracted parasitics: full load is the whole ``workload`` run, idle is the stretch between ``idle_start_ns`` and ``idle_end_ns`` of the ``idle`` run, chosen by ``-D activity=idle`` (``make idle-power``). Standard-cell power is total power less the macros'. The top's check counts each slice at its own run's power, so the script adds four times the slice's standard-cell power from the slice's pair of runs.

The first measurement, on the top before commit e9b214f, gave 19.70% for the whole engine. The slices stopped their clocks when idle (3.5%), but the strip's clock root kept running: 174 leaf buffers took 1.77 mW busy or idle, and the flops of the control units another 1.4 mW. The root clock gate ``u_control_gate`` now stops the control units, and the second measurement, on the routed top of commit 3c4ebe3, passes:

::

    full load  build/idle/cre_top/workload  run test=workload, whole run, 14519.5 ns: 152.4381 mW, macros 139.8610 mW, standard cells 12.5771 mW
    idle       build/idle/cre_top/idle  run test=idle, 263 to 2993 ns of 3010.74: 136.1836 mW, macros 133.9692 mW, standard cells 2.2144 mW
    standard cells of the level and its blocks: full load 25.7957 mW, idle 2.6745 mW
    PASS idle standard-cell power is 10.37% of full load at SS, within the limit of 15%

=====================  ===============  ===============  ========
level                  full load (mW)   idle (mW)        ratio
=====================  ===============  ===============  ========
slice                  3.305            0.115            3.48%
whole engine, before   24.860           4.899            19.70%
whole engine, after    25.796           2.675            10.37%
=====================  ===============  ===============  ========

The SRAMs count at the stated 1.2 mW each in both runs, and their views are typical only, so these figures are estimates. Glitch power is not counted, because the activity comes from a run without cell delays.
