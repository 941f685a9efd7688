First whole sign-off of the top, 2026-12-20
===========================================

We ran ``signoff run signoff/cre_top.toml -j 4`` on the routed top of commit 8650aaa, with the slice signed off beside it. Before it, partial runs had found two configuration faults: the crossings had no entries (1,021 unlisted crossings) and three AHB inputs that the slave never reads were not listed. Both went into the configuration with their reasons, and ``--only crossings,structure`` then passed.

Sixteen checks passed in the first 35 minutes, among them bench, coverage, gate simulation, equivalence, rtl, crossings, slack (42 items, every mode and corner), electrical, power, routing, macros and LVS. The static IR drop failed on both rails:

::

    FAIL  ir           0 of 2 items passed, 1733 s
            fail drop/VDD: 2.0213 % (at most 1.5), 12.7 mV at u_slice1 (144.606, 85.677)
            fail drop/VSS: 2.066 % (at most 1.5), 13 mV at u_slice3 (321.726, 85.293)
            note: static, with ideal supplies: VDD over its 35 pin shapes on M7; VSS over its 35 pin shapes on M7

The worst points lie inside the slices, away from their edges. The slice alone dropped 0.81% when fed over all of its M6 supply straps. At the top the M6 straps are fed only where the top's M7 straps cross them, every 10.8 um for each rail, so a slice's thin M6 straps carried current up to 5.4 um sideways. We halved the M7 pitch to 5.4 um, the pitch of the slices' own M6 straps, and stopped the run, since every later check would have been judged again on the new grid. The clock, DRC, constraint and mutant checks had not finished when it was stopped.

The routed top with the new grid has no router violation, +63.4 ps of setup slack at SS and +7.5 ps of hold slack at FF (stage 12 reports). The second whole run judges it.
