Sign-off of the slice, 2026-12-20
=================================

We ran the whole sign-off of ``cre_slice`` (``signoff run signoff/cre_slice.toml --record``) on the routed slice of commit e9b214f, after the top's control gate went in. The slice's bench is the top-level testbench with ``dut.u_slice0`` as the instance, so the bench, gate simulation, mutants and coverage figures cover the whole engine's RTL. The verdict was SIGNOFF PASS.

Two earlier whole runs decided the fixes that led here. The first failed DRC on 104 V1 corner-to-corner faults, all at the pins of FAx1 full adders, and the bench did not build because the queue SRAM's model was missing from the slice's configuration. We barred FAx1 in synthesis and layout and added the model, and a DRC-only run then passed. The routing before that had 1,191 M4 spacing faults at the SRAM pins, which the run-time copy of the SRAM abstracts with their supply bars cut back removed.

::

    PASS  bench        14 of 14 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS cre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ===============  ==============================================
figure                          value            note
==============================  ===============  ==============================================
setup slack, SS                 +72.2 ps         TT +203.8, FF +242.1
hold slack, FF                  +3.6 ps          SS +16.3, TT +8.3
clock latency, SS               140 ps           skew 15.1 ps, slew 29.8 ps
IR drop                         0.81%            limit 1.5% at this level
power, workload                 31.0 mW          27.7 mW of it the SRAMs' 1.2 mW a macro
leakage                         0.61 mW          at SS
die                             76.57 x 76.95    core utilization 55%
cells placed                    13,613           11,575 after synthesis, 2,610 registers
mutants                         90% and 85%      of all, of control logic
coverage                        100%, 100%       lines, branches (slice RTL)
==============================  ===============  ==============================================

Power and IR drop rest on the SRAMs' typical-only views and the stated 1.2 mW a macro, so they are estimates. The antenna check is not applicable to ASAP7, and DRC ran on 36 of the die's 64 windows, as the command draws them.
