Second whole sign-off of the top, 2026-12-20
============================================

We ran ``signoff run signoff/cre_top.toml -j 4`` on the routed top of commit 3c4ebe3, with M7 straps at 5.4 um, beside the signed-off slice. It took 78 minutes, most of them in DRC (99 windows). Every check passed but the record of the main figures, which found no row for the top in ``runs/signoff.csv`` because the run was made without ``--record``. That row is listed in ``signoff/pending`` until a whole run with ``--record`` writes it.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 69 pin shapes on M7; VSS over its 70 pin shapes on M7
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cre_top: run once with --record, and commit it
    SIGNOFF FAIL cre_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

==========================  ===============  ==========================================
figure                      value            note
==========================  ===============  ==========================================
setup slack                 +72.6 ps         worst over modes and corners, SS
hold slack                  +6.3 ps          FF
IR drop                     1.07%            limit 1.5% at this level (2.02% before)
clock latency, top's own    358 ps           skew 30.6 ps, slew 26 ps, port skew 15 ps
power, workload             152.4 mW         each slice counted at its own 31.0 mW
die                         377.73 x 126.63  47,028 cells placed, 73,974 with the slices
mutants                     90% and 80%      of all, of control logic
coverage                    100%, 99.4%      lines, branches
==========================  ===============  ==========================================

The top is timed by the slice's Liberty views here, so its slack leaves out paths inside the slices; the flat timing of the routed levels (record of the own checks) covers those, at +55.7 ps setup at SS and +7.5 ps hold at FF. DRC ran on 99 of the die's 494 windows, as the command draws them. Power and IR drop rest on the SRAMs' stated 1.2 mW and typical-only views, so they are estimates.

Seven mutants survived, within the bars: four only keep a clock running (two terms of the control gate's busy signal, a slice gate's counter reset, a slice's operand register enable), one delays the core reset by a cycle, one sits in bit 14 of the completion count, and one holds at 0 the count compare that closes a peer chunk number's map entry after its last beat. Every run still passes with that mutant, although ``peer_long`` maps each number more than once, so the testbench does not see when an entry closes. We did not analyse it further, and it stands as a weakness of the testbench.
