ECO round of the slice at 1.15 GHz, 2026-12-20
==============================================

We ran the first ECO round of the 1.15 GHz revision on the routed slice of the base (the layout of the clean-checkout sign-off, rebuilt unchanged in our build) and signed it off. The round is ``make eco-cre_slice`` with the scripts of commit ce326d1, and the sign-off is ``signoff run signoff/cre_slice_eco.toml --record`` with the configuration of commit ff64ae1. The verdict was SIGNOFF PASS. The top's round was tried once on the current top, which is not final, and was not signed off.

The ECO constraints read the base files with a core period of 869 ps. Before the base files took the period as a variable, we checked that the change leaves their result alone: the constraints that both levels' base files give, written out with ``write_sdc`` in both modes, are byte-identical to those of the old files, and synthesis and the floorplan stage, which make ran again for the changed files, gave byte-identical netlists and databases, so no later stage ran.

Before the round
----------------

Nothing fails at 869 ps in the base slice. The base flow already repairs setup with a margin of 40 ps after the clock tree and at global route, which is the step from 909 to 869 ps, and hold does not depend on the period. ``signoff run signoff/cre_slice_eco.toml --only slack -D layout=final`` timed the base layout against the ECO constraints:

::

    PASS  slack        36 of 36 items passed, 169 s
    figures: period_ns=0.869 setup_slack_ns=0.032181 hold_slack_ns=0.003604

The round's own report, on the base's extracted parasitics, gives the paths by class. No endpoint has negative slack. Under 10 ps (the round's setup margin) there are only hold endpoints, all met:

::

    ss max worst slack 15.7 ps, total negative 0.0 ps
    ff min worst slack 3.8 ps, total negative 0.0 ps
    ss max endpoints under 0 ps: none
    ss max endpoints under 10 ps: none
    ff min endpoints under 0 ps: none
    ff min endpoints under 10 ps, port to register: 45, worst 3.8 ps
    ff min endpoints under 10 ps, register to register: 2, worst 9.6 ps

The 45 port-to-register ends are the fill data registers (``fill_a_data_q``, ``fill_b_data_q``), whose inputs come from registers in the strip below the slice.

What the round changed
----------------------

Setup repair found nothing to do. Hold repair found no violation either, but padded 87 ends that meet hold narrowly, which is the repair's default for coupling and variation. It added 63 hold buffers, 58 of them in front of the fill data registers and the rest at fill address, operand and lane registers, and made 11 of the base's hold buffers larger (BUFx2 to BUFx4). We kept that padding at the slice, because these inputs face the strip's registers and hold across the boundary reads a few ps worse in flat timing than at the slice alone. Hold at FF rose from +3.6 to +9.2 ps. The router rewired 148 nets and finished with no violation, and the whole round took 20 s.

The same default at the top added 1,574 buffers (see below), so the top repairs only the ends that miss hold.

Touched instances
-----------------

``make eco-touched-cre_slice`` counts against the base's routed DEF:

::

                          base   added  removed  resized  Vt swap   moved  touched
    cells and macros     13617      63        0       11        0       0       74
    taps and fillers     72201     383      544        0        0       0      927
    cre_slice: touched 0.54% of cells and macros, 1.17% of all instances
    PASS cre_slice: touched share 1.17% within 4%

The larger share, with taps and fillers, is the one judged. The fillers changed only around the new and resized cells. The sign-off's frozen check counts the cells alike: ``cells_added`` 63, ``cells_removed`` 0, ``cells_resized`` 11 (no Vt swap was made, so resized covers all), ``cells_moved`` 0, and ``nets_rerouted`` 147 against our 148. ``make eco-touched-fails`` fails on the test case of 2 touched cells in 24 (9.38%), as it must.

Equivalence
-----------

``make eco-equiv-cre_slice`` proved the ECO netlist equal to the base's routed netlist, register by register from the first frame, in 15 s, and ``make eco-equiv-fails`` saw the proof fail, as it must, on a copy with one NAND2 turned into a NOR2. In the sign-off, ``equiv`` proved 2,610 of 2,610 registers and 129 of 129 outputs equal to the synthesized netlist, and ``rtl`` the same against the RTL. ``frozen`` found no change to ports, pins, pin order, outline, logic or clock tree.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 224 s
    PASS  slack        36 of 36 items passed, 405 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS cre_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The run took 12.5 minutes and wrote its figures to ``runs/signoff.csv`` under ``cre_slice_eco``. The bench ran at 0.869 ns, and gate simulation, coverage (100% of lines and branches) and mutants (30 of 30, 20 of 20) passed on it.

==============================  =================  =================  =================
figure                          base at 0.909 ns   base at 0.869 ns   ECO at 0.869 ns
==============================  =================  =================  =================
setup slack, SS                 +72.2 ps           +32.2 ps           +32.2 ps
hold slack, FF                  +3.6 ps            +3.6 ps            +9.2 ps
SLVT share of cells             4.63%              \-                 4.61%
IR drop, VDD and VSS            0.80%, 0.45%       \-                 0.85%, 0.47%
cells placed                    13,613             13,613             13,676
power, workload                 30.7 mW            \-                 32.2 mW
==============================  =================  =================  =================

The base figures at 0.909 ns are those of the clean-checkout sign-off, and the middle column is the ``--only slack`` run above. The SLVT shares come from ``make vt-share-cre_slice`` on each routed DEF. Power rises with the clock.

Trial at the top
----------------

``make eco-cre_top`` ran on the current top, with the slice's ECO views, to show that the stage works there. The top's base will still change, so none of these figures is a sign-off figure. With the repair's default padding, the round added 1,574 hold buffers and resized 293 cells (1 minute 20 s, no router violation), and ``make eco-touched-cre_top`` failed:

::

    cells and macros     47472    1574        0      293        0       0     1867
    taps and fillers    380381    7894    12045        0        0       0    19939
    cre_top: touched 3.93% of cells and macros, 5.10% of all instances
    FAIL cre_top: touched share 5.10% above the limit of 4%

With only missed ends repaired, the round changed nothing: setup at SS was +18.7 ps and hold at FF +4.3 ps by the layout's own extraction, both before and after, and ``make eco-equiv-cre_top`` proved the netlists equal. ``signoff run signoff/cre_top_eco.toml --only slack,frozen,equiv`` then timed the unchanged top at 0.869 ns with the slice's ECO views:

::

    PASS  equiv        6 of 6 items passed, 150 s
    PASS  slack        42 of 42 items passed, 276 s
    ERROR frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself
    figures: period_ns=0.869 setup_slack_ns=0.029205 hold_slack_ns=0.004541

The frozen check refuses a layout that equals its start, which a round that changes nothing gives. The top's real round will need at least one change, or the check stays open.

Not checked
-----------

The lock check is not applicable in a working tree without the locked copy of the limits, so the locked limits were included but the lock was not compared. DRC ran on 36 of the slice's 64 windows, as the command draws them, and the SRAMs' typical-only views make paths through them, power and the IR drop estimates. Flat timing of the top with the ECO slice, and the scan shift, clock tree and idle power checks, were not run on the ECO layouts. The top's sign-off waits for its final base.

After the sign-off we tidied comments and names in the round's script and ran both rounds again. The DEFs came out byte-identical, but the new GDS differed from the signed-off one in the time stamps of its records, and the top's ``levels`` check then found no slice run for it. We repeated the whole sign-off on commit 867e2a5: SIGNOFF PASS with the same figures in 12.6 minutes, after which ``signoff run signoff/cre_top_eco.toml --only levels`` passed. A rebuilt slice GDS needs a new slice sign-off before the top's.
