Portrait outline's 1.15 GHz revision, 2026-12-21
================================================

The portrait's 1.15 GHz revision is made by one ECO round at each level on the frozen portrait base (:doc:`portrait_base_1`), under the rules of the ECO revision: sizes, Vt swaps, buffers and moves only, every round proved equivalent, and at most 4% of each level's instances touched, counted against the portrait base.

The base at 869 ps
------------------

Before any round we timed the frozen base at 869 ps. The sign-off's timing checks on the portrait slice (``signoff run signoff/cre_slice_portrait_eco.toml -D layout=final --only slack,clocks,electrical``) passed with +19.1 ps of setup at SS and +6.0 ps of hold at FF, and the top, timed by the ECO round's own report with the slice's round views, kept +14.5 ps of setup and +9.1 ps of hold in the layout's extraction. So the portrait base already meets 869 ps at both levels, as the landscape top did. The landscape rounds' settings serve unchanged in kind (``eco/cre_slice_portrait.tcl``, ``eco/cre_top_portrait.tcl``): setup is repaired to 10 ps over the period in the layout's reading, which is 7 ps below the sign-off's on both portrait levels, hold to 2 ps, and only sizes, Vt swaps and buffers are allowed, with no pin swaps, rebuilt logic, cloned gates or removed buffers.

The rounds
----------

The slice's round found no setup path to mend and padded the ends that met hold by under 10 ps, as the landscape slice's round did, with 51 hold buffers and 15 resized cells; its hold at FF went from +6.2 to +9.7 ps in the layout's reading. The top's round found nothing to repair and wrote the base's DEF again, byte for byte, so the top is signed off against the base's routed netlist (``-D frozen=netlist``), as the landscape top was.

::

                          base   added  removed  resized  Vt swap   moved  touched
    cells and macros     13843      51        0       15        0       0       66
    taps and fillers     66253     249      388        0        0       0      637
    cre_slice_portrait: touched 0.48% of cells and macros, 0.88% of all instances
    PASS cre_slice_portrait: touched share 0.88% within 4%

    cells and macros     50263       0        0        0        0       0        0
    taps and fillers    336888       0        0        0        0       0        0
    cre_top_portrait: touched 0.00% of cells and macros, 0.00% of all instances
    PASS cre_top_portrait: touched share 0.00% within 4%

The judged share is the larger of the two readings: 0.88% at the slice and 0.00% at the top. Both ECO netlists were proved equivalent to the portrait base's routed netlists (``make eco-equiv-cre_slice_portrait eco-equiv-cre_top_portrait``: ``Verdict: EQUIVALENT (exit 0)`` twice).

Sign-off and own checks
-----------------------

``signoff run --record`` on the rounds' layouts (the top with ``-D frozen=netlist``), made from the portrait freeze of commit 85eb60f:

::

    SIGNOFF PASS cre_slice_portrait_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top_portrait_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================================  ======================  ======================
figure                                     ``cre_slice_``          ``cre_top_``
                                           ``portrait_eco``        ``portrait_eco``
=========================================  ======================  ======================
setup at SS, 869 ps                        +19.1 ps                +22.0 ps
hold at FF                                 +9.1 ps                 +10.6 ps
static IR drop, VDD and VSS                0.41%, 0.41%            0.81%, 0.92%
power on the workload at SS                31.9 mW                 157.5 mW
frozen check: added, removed, resized,     51, 0, 15, 0            0, 0, 0 (held to the
moved                                                              base netlist)
goals                                      period 0.869 ns         period 0.869 ns,
                                                                   1.1507 staged beats a
                                                                   ns (at least 1.092)
mutants caught, all and control            30/30, 20/20            30/30, 17/20
=========================================  ======================  ======================

The top is timed with the slice's ECO views, and its levels check read the slice's passing run on the same GDS.

Our own checks at 869 ps, on the rounds' layouts (``make flat-timing-portrait-eco clock-tree-report-portrait-eco scan-shift-eco-cre_slice_portrait scan-shift-eco-cre_top_portrait vt-share-eco-cre_slice_portrait vt-share-eco-cre_top_portrait``):

::

    func  ss flat           setup WNS    11.71 ps  TNS      0.00 ps       0 of  46872 ends failing
    func  ff flat           hold  WNS     9.06 ps  TNS      0.00 ps       0 of  46595 ends failing
    PASS no negative slack in 108 figures
    all     21088 pins  min  409.5  mean  447.9  max  475.0  skew   65.5
    PASS insertion delay 475.0 ps of 595, skew 65.5 ps of 100
    flat (cre_top_portrait + 4 x cre_slice_portrait)   105816    94216     9338     2262    2.14    8.82   89.04
    PASS SLVT share within 28%

All 12 scan chains shift through the ECO netlists with the base's lengths and polarities. ``make idle-power-portrait-eco`` gave an idle standard-cell power of 9.56% of full load for the whole engine (2.36% for the slices alone), against 15%.

Not checked here: the SRAMs have typical-only views, so paths through them and their power are estimates.
