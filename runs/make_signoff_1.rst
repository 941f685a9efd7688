First clean-checkout sign-off of both levels, 2026-12-20
=======================================================

We cloned commit 8f2f9fb into an empty folder and ran ``make signoff RECORD=1``, with 4 threads. It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the slice and then of the top, each with ``--record``, and then ran our own target checks on the routed layouts. All 15 steps passed in 85 minutes, and both levels gave ``SIGNOFF PASS``. The top's sign-off took 51 minutes of that, and the idle power runs another 17.

This is the first whole run on the RTL after the change that followed the freeze (write-done reports, credit grants after the core reset, the peer restart). The top was placed and routed again from that RTL, so its figures differ from the earlier separate runs.

::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        1 of 1 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 69 pin shapes on M7; VSS over its 70 pin shapes on M7
    PASS  drc          3 of 3 items passed, 1666 s
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
    PASS insertion delay 390.3 ps of 595, skew 31.5 ps of 100
    PASS idle standard-cell power is 10.74% of full load at SS, within the limit of 15%
    signoff: 15 passed, 0 failed

Sign-off of each level
----------------------

==========================  =====================  =====================
figure                      ``cre_slice``          ``cre_top``
==========================  =====================  =====================
setup slack, SS             +72.2 ps               +53.2 ps
hold slack, FF              +3.6 ps                +4.5 ps
IR drop, VDD and VSS        0.80%, 0.45%           1.06%, 1.05%
port skew at SS, ``clk``    9.0 ps                 17.4 ps
clock slew at TT            29.8 ps                25.4 ps
power, workload at SS       30.73 mW               151.2 mW
cells after synthesis       11,571                 28,472
die                         76.57 x 76.95 um       377.73 x 126.63 um
die area                    5,892 um2              47,832 um2
mutants, all and control    27 of 30, 17 of 20     26 of 30, 16 of 20
coverage, lines, branches   100%, 100%             100%, 99.5%
throughput goal             \-                     96 (at least 95)
==========================  =====================  =====================

The top's slack is timed with the slice's Liberty views, so paths inside the slices are left out there. The top's power counts each slice at the 30.73 mW of the slice's own run. Cell counts are as sign-off counts them, with buffers and ties aside.

Our own checks
--------------

Flat timing of the routed levels, every slice instance with its own parasitics, one mode and corner a session (slack in ps):

=====  ======  ============  ===========  ================  ================
mode   corner  flat setup    flat hold    top alone         slice alone
=====  ======  ============  ===========  ================  ================
func   SS      +48.3         +24.7        +44.2 / +24.7     +55.7 / +15.2
func   TT      +191.1        +13.2        +189.0 / +13.2    +188.0 / +7.0
func   FF      +244.1        +4.3         +241.8 / +4.3     +231.8 / +3.9
shift  SS      +372.0        +24.7        +367.8 / +24.7    +3745 / +15.2
shift  TT      +523.2        +13.2        +521.1 / +13.2    +3824 / +7.0
shift  FF      +607.0        +4.3         +604.8 / +4.3     +3868 / +3.9
=====  ======  ============  ===========  ================  ================

The other checks, each on the routed layouts of this run:

============================================  ==========================================  ======================
check                                         result                                      limit
============================================  ==========================================  ======================
clk insertion delay, flat at SS               358.8 to 390.3 ps over 20,365 pins          at most 595 ps
clk skew, flat at SS                          31.5 ps (top 31.5, inside slices 26.2)      at most 100 ps
idle standard-cell power at SS                10.74% of full load (2.72 of 25.37 mW)      at most 15%
idle share of the slices alone                3.6% (0.12 of 3.22 mW each)                 \-
SLVT share of cells                           3.07% flat, slice 4.63%, top 1.28%           at most 28%
slice utilization                             54.6% of a 73.87 x 74.25 um core            54%, within 3 points
channels between slices                       11.99 um (pitch 88.56 um)                    at most 12 um
scan                                          12 chains shifted through the routed nets   every chain
four-state reset                              no unknown output, 443 cycles, 9 reads      none unknown
============================================  ==========================================  ======================

Cells as placed, taps and fillers aside: 13,613 in the slice, 47,465 in the top's own logic, and 101,917 flat.

What this run leaves out
------------------------

DRC ran on 99 of the top's 494 windows and 36 of the slice's 64, as the command draws them. The kit has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no device. The SRAMs have typical-only views, so paths through them, their power and the IR drop are estimates. Equivalence compared the levels with ``scan_en`` at 0. The mutants that survived are listed in the record of the RTL freeze, and the bench changes made after this run are recorded there too. The 1.15 GHz ECO revision was not part of this run.
