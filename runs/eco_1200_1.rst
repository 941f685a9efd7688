Rounds of the 1.20 GHz grade, 2026-12-20
========================================

We timed the 1.15 GHz revision's routed layouts at 833 ps, sorted the late ends by class, ran one ECO round on each level of that revision (``make eco1200-cre_slice``, then ``make eco1200-cre_top``, with the scripts of commit 6b17d61) and signed off both levels of the grade with ``signoff run signoff/cre_slice_1200.toml --record`` and ``signoff run signoff/cre_top_1200.toml --record``. Both gave ``SIGNOFF PASS``. This was the first round at each level, and no further round was needed. The testbench is the one of release 1.0, unchanged.

Before the rounds
-----------------

The constraints of the grade are the base constraints with a core period of 833 ps, as the 1.15 GHz revision's are made with 869 ps. ``signoff run signoff/cre_slice_1200.toml -D layout=eco --only slack`` and the same for ``cre_top_1200`` timed the 1.15 GHz revision's routed layouts, each with its own ``--out``:

::

    cre_slice  FAIL  slack  35 of 36 items passed
               fail setup/func/SS: -0.003771 ns, g_lane[3].u_lane.u_narrow.s3_leading[2] to g_lane[3].u_lane.result[26];
               1 of 5685 endpoints miss
               figures: period_ns=0.833 setup_slack_ns=-0.003771 hold_slack_ns=0.009221
    cre_top    FAIL  slack  41 of 42 items passed
               fail min_period/func/SS: -0.020274 ns, u_slice0/clk; 4 of 4 endpoints miss
               figures: period_ns=0.833 setup_slack_ns=0.005007 hold_slack_ns=0.009333

At the top, the paths of the strip meet 833 ps with 5.0 ps to spare at sign-off, and the four slice placements miss their internal period, which the slice's timing view carries: that is the slice's own lane path again, read on the layout's extraction. Flat timing of the whole revision at 833 ps (``make flat-timing-routed`` on the 1.15 GHz layouts with the 833 ps constraints, in ``build/flat/before_1200``) missed setup at SS by 20.27 ps, with 15 of 46,872 ends failing and 157.45 ps in all: 12 inside the slices (three in each) and 3 in the strip. Hold at FF kept +7.57 ps, since hold does not depend on the period.

Late ends by class
------------------

``make slack-classes CLASSES_LAYOUT=eco CLASSES_LIMIT=15`` sorts every end under 15 ps of setup slack at SS, the rounds' own aim, into the design's classes, on the layout's own extraction (which reads the slice's setup about 16 ps below the sign-off's):

::

    level      class                                        ends    WNS ps    TNS ps
    cre_slice  lane adder and FP32 normalization              23     -20.3     -36.3
    cre_top    fill and drain control                         14       0.3       0.0
    cre_top    sequencer and credit logic                     28      -7.2     -12.2
    cre_top    tag table and descriptor queue                  1      12.6       0.0
    flat       lane adder and FP32 normalization              92     -20.3    -145.3
    flat       fill and drain control                         14       0.3       0.0
    flat       port registers                                  3      12.2       0.0
    flat       sequencer and credit logic                     28      -7.2     -12.2
    flat       tag table and descriptor queue                  1      12.6       0.0

No end of the other classes lies under 15 ps: staging SRAM reads, fill and drain inside the slice, the slice's own port paths, strip to slice, slice to strip, and at the levels the port registers. The flat run has four times the slice's ends, one set for each placement.

Worst lane path (slice). ``g_lane[3].u_lane.u_narrow.s3_leading[2]`` to ``g_lane[3].u_lane.result[26]``, in the narrow adder's normalization: the leading-zero count drives the shift and rounding of the result in one stage. After the launching flop's 129 ps (fanout 8), an SLVT inverter drives 19 loads (49 ps), and then come 15 stages of AND, AO32, OA331, OA21, AO221, OA332, AOI21 and OAI22 cells of 16 to 59 ps each, 8 of them RVT and the rest LVT, for 957 ps of arrival against 937 ps required. The launching flop's clock arrives 26 ps after the capturing flop's, so the frozen tree takes 26 ps off this path, and the clock reconvergence credit gives back 19 ps.

Worst strip path (sequencer and credit logic). ``u_fill.b_slot_4[0]`` to ``u_chunk.close_valid``, the peer chunk's close: the slot number of operand B selects the slot's beat count, which is compared with the written count. Fourteen stages after the flop, among them a NOR2 and AND2 decode, a rebuffer and two slew buffers on a 6-load net, two OA211x2 and an OA21x2 of 60 to 77 ps each, two XNOR2 and an OR4, all RVT but five LVT, arrive at 1,181 ps against 1,174 ps. The launching flop's clock is at 431 ps and the capturing one's at 370 ps, so the tree takes 61 ps off the path. The worst fill and drain control path, ``u_chunk.peer_go[24]`` to ``u_drain.replay_op[23]``, has the same 62 ps of skew against it, from registers clocked late behind the strip's control gate to registers clocked ahead of it.

What can close each class within the rules:

- Lane adder and FP32 normalization: the path is mostly RVT and LVT cells of small size, so Vt swaps to LVT or SLVT and larger sizes on the late stages take 10 to 20% off each. The logic depth (17 stages of normalization in one pipeline stage) is fixed by the RTL, and the 26 ps of skew by the frozen tree.
- Sequencer and credit logic, and fill and drain control: the same Vt swaps and sizes, and the slew buffers may be resized. The 61 ps of skew between the late and the early registers of the strip cannot be moved, since the tree is frozen, and it is most of what these paths lack.
- Tag table and descriptor queue, port registers: not late; nothing to do.
- Staging SRAM reads: not late. An SRAM's access time could not be changed by any round, and its typical-only view already carries a 10% derate.

The round
---------

Each round starts from the 1.15 GHz revision's routed database and its extracted parasitics, so that the three revisions form one line, and ``make`` rebuilds it from the base through the 1.15 GHz round. The clock nets and their drivers are marked as not to be touched during the repair. The settings (``eco/cre_slice_1200.tcl``, ``eco/cre_top_1200.tcl``):

- Setup repair aims at +15 ps on the layout's own extraction. At the slice that extraction reads about 16 ps below the sign-off's, so the aim leaves margin at sign-off, and flat timing, which reads the slice's own paths the same way, keeps a margin too.
- Only the moves that the grade allows: sizes, threshold voltages and buffers. The repair swaps no pins and rebuilds no logic, makes no copies of gates, takes out no buffers and leaves out its last step, which may change the clock tree.
- Hold repair as in the 1.15 GHz round: a margin of 2 ps; at the slice, ends that meet hold narrowly are padded as well, and at the top only missed ends are repaired.
- The SLVT share is checked inside the round against 28%. The Vt swaps are made only on the ends under the aim, so the share and the leakage grow little. The idle power ratio is then measured on the grade's layouts by our own check.
- The round's own touched share is held inside it to 2.8% at the slice, what the 1.15 GHz round left of 4%, and to 4% at the top.

The slice's round found 23 ends under the aim and resized 40 cells: 32 Vt swaps, 4 up and 4 down in size. Hold repair then padded 15 narrow ends with 9 buffers and resized 2. The router rewired 148 nets with no violation, in 21 s. The top's round found 43 ends under the aim and made 355 Vt swaps and 50 size changes, added 5 hold buffers and rewired 1,041 nets with no violation, in 40 s.

After the round, on the layout's extraction: slice setup +19.6 ps, hold +9.2 ps; top setup +18.8 ps, hold +9.3 ps; no end of either level under 15 ps. In flat timing only 4 port-register ends lie under 15 ps (worst +10.9 ps).

``make picture-1200-cre_slice`` and ``make picture-1200-cre_top`` draw the cells that each round touched in red (``scripts/eco_picture.py``, which wrote the two pictures below from the rounds' DEFs). In the slice they are scattered over the core; at the top most of them gather in the middle third of the strip, beside the SRAM there, and the rest are spread along it.

.. image:: pictures/cre_slice_eco_1200.png

.. image:: pictures/cre_top_eco_1200.png

Touched share
-------------

``make eco-touched-1200-cre_slice`` and ``make eco-touched-1200-cre_top`` count against the base's routed DEF, so that both rounds are judged together, and then the grade's round alone against the 1.15 GHz revision:

::

                          base   added  removed  resized  Vt swap   moved  touched
    cells and macros     13617      72        0       21       29       0      122
    taps and fillers     72201     475      665        0        0       0     1140
    cre_slice: touched 0.90% of cells and macros, 1.47% of all instances
    PASS cre_slice: touched share 1.47% within 4%
    this round alone, against the 1.15 GHz revision:
    cells and macros     13680       9        0       10       29       0       48
    taps and fillers     72040      92      121        0        0       0      213
    cre_slice: touched 0.35% of cells and macros, 0.30% of all instances

    cells and macros     47865       5        0       50      355       0      410
    taps and fillers    368576    1004      953        0        0       0     1957
    cre_top: touched 0.86% of cells and macros, 0.57% of all instances
    PASS cre_top: touched share 0.86% within 4%
    (the round alone gives the same, since the 1.15 GHz round changed nothing at the top)

The sign-off's frozen check counts against the base in the sign-off: slice ``cells_added`` 72, ``cells_removed`` 0, ``cells_resized`` 50, ``cells_moved`` 0, ``nets_rerouted`` 275; top ``cells_added`` 5, ``cells_removed`` 0, ``cells_resized`` 405, ``cells_moved`` 0, ``nets_rerouted`` 1,312. For the round alone, ``make eco-frozen-round-1200-cre_slice`` and ``-cre_top`` run the same check against the 1.15 GHz revision (``-D start=eco``): slice 9 added, 0 removed, 39 resized, 0 moved, 128 nets rerouted; top 5 added, 0 removed, 405 resized, 0 moved, 1,312 nets rerouted. The sign-off's resized count holds our resized and Vt-swapped cells together.

Equivalence
-----------

``make eco1200-equiv-cre_slice`` and ``make eco1200-equiv-cre_top`` proved each netlist of the grade EQUIVALENT to the base's routed netlist, the top with the grade's slice view as its box. In the sign-offs, ``equiv`` and ``rtl`` passed at both levels, and ``frozen`` found no change to ports, pins, pin order, outline, logic or clock tree.

Sign-off
--------

::

    SIGNOFF PASS cre_slice_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=33.087 period_ns=0.833 setup_slack_ns=0.028239 hold_slack_ns=0.009247 ...
    SIGNOFF PASS cre_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: power_mw=163.32 period_ns=0.833 setup_slack_ns=0.01431 hold_slack_ns=0.009333 staged_beats_per_ns=1.2005 ...

The top's goals passed: the period of 0.833 ns (at most 0.8334) and 1.2005 staged beats a ns (100 staged beats a 100 cycles; at least 1.139). Its ``levels`` check read the slice's run of the grade as PASS. Survivors 97, 98 and 100 of the control draw are those of release 1.0.

Figures before and after
------------------------

Before is the 1.15 GHz revision timed at 833 ps (the runs above, and ``--only power,ir -D layout=eco`` runs of both configurations, each with its own ``--out``); after is the grade. Setup is at SS, hold at FF, flat figures from our own flat timing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 1.15 GHz revision at 833 ps
     - 1.20 GHz grade
   * - setup, slice (sign-off)
     - -3.8 ps, 1 end
     - +28.2 ps
   * - setup, top (sign-off)
     - +5.0 ps; slices' own period -20.3 ps
     - +14.3 ps, with the grade's slice views
   * - setup, flat (own)
     - -20.27 ps, 15 ends, -157.45 ps in all
     - +10.87 ps
   * - hold, slice / top / flat
     - +9.2 / +9.3 / +7.57 ps
     - +9.2 / +9.3 / +7.57 ps
   * - SLVT share, slice / top / flat
     - 4.61% / 2.83% / 3.78%
     - 4.64% / 3.56% / 4.14%
   * - idle standard-cell power, whole engine / slice alone
     - 10.42% / 3.38% (at 869 ps, release 1.0)
     - 10.47% / 3.31%
   * - static IR drop, slice VDD / VSS
     - 0.875% / 0.490%
     - 0.875% / 0.490%
   * - static IR drop, top VDD / VSS
     - not comparable (that run had no slice power)
     - 1.138% / 1.132%
   * - cells and macros, taps and fillers aside (slice / top)
     - 13,680 / 47,865
     - 13,689 / 47,870
   * - power on the workload, slice
     - 33.082 mW
     - 33.087 mW
   * - power on the workload, top's own cells
     - 30.947 mW
     - 30.97 mW (163.32 mW with the four slices)

The power figures are at SS, 833 ps, with the workload's activity. The ``-D layout=eco`` run of the top could not take the slices' power from a slice run of the same layouts, so it counted them at nothing; only the top's own cells compare, and the top's IR drop from that run is left out.

Own checks of the grade
-----------------------

- Flat timing in both modes at every corner (``make flat-timing-1200``): PASS, no negative slack in 108 figures; func SS setup +10.87 ps, func FF hold +7.57 ps; strip to slice +81.50 ps, slice to strip +382.80 ps.
- Clock, flat at SS (``make clock-tree-report-1200``): insertion delay 376.4 to 440.6 ps, mean 414.3 ps, skew 64.2 ps, PASS (595 and 100 ps). TT 280.6 to 326.9 ps, FF 225.9 to 264.9 ps.
- SLVT share (``make vt-share-1200-cre_top``): flat 4.14%, slice 4.64%, top 3.56%, PASS (28%).
- Idle power (``make idle-power-1200``): 10.47% of full load at SS, slices alone 3.31%, PASS (15%).
- Scan shift (``make scan-shift-1200-cre_slice``, ``-cre_top``): all 12 chains shift through the grade's netlists.

Weaknesses found
----------------

- Mutant 27 of the sign-off's draw (``u_slice3.g_lane[0].u_lane.u_narrow.s1_mantissa_b[10]`` stuck at 1) survives in the top's run of the grade. The same mutant was caught by the ``workload`` run in the 1.15 GHz revision's sign-off. The draw is the same in both runs; what changed is the bench's clock period, and with ``hclk`` held at 2.0 ns the ratio of the two clocks changed too. We did not trace which operand lost the bit. The testbench is held as released for this grade, so no test was added: the survivor is listed as a weakness of the bench. The mutants check still passes (29 of 30 of all mutants and 17 of 20 of the control draw caught, against 85% and 70%).

Not checked
-----------

The lock is compared in the working tree only. DRC ran on the windows that the command draws. The SRAMs' typical-only views make their paths, power and IR drop estimates.
