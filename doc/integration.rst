Integration notes
=================

This note is for the team that places the engine in the accelerator. The engine is delivered as one hard block, ``cre_top``, with the four slice placements inside it. What is seen at its ports is specified in the document *Interface*.

The block comes in two outlines. The landscape block, ``cre_top``, is 377.73 x 126.63 um and goes on the north and south memory edges. The portrait derivative, ``cre_top_portrait`` with four ``cre_slice_portrait`` placements, is 123.34 x 370.71 um and goes on the east and west memory edges; its own section below gives what differs. The landscape block comes in three revisions, and all three ship. The base revision runs ``clk`` at 1.10 GHz (0.909 ns). The ECO revision runs it at 1.15 GHz (0.869 ns), for the next stepping, and is made from the base's routed layout by resizing, buffering and moving cells alone. The 1.20 GHz grade runs it at 0.833 ns, for the 9.6 Gb/s bin of HBM3E, and is made from the ECO revision's routed layout in the same way, mostly by Vt swaps on the late paths. The outline, pins, pin order, power grid and clock tree of both later revisions are those of the base, so a chip floorplan that takes one revision takes the others. ``hclk`` stays at 2.0 ns and shift mode at 100 MHz in all three.

Views
-----

``make handoff`` collects the views of the three revisions in ``build/handoff/``, with a folder for each revision and level (``base``, ``eco`` and ``1200``, each with ``cre_top`` and ``cre_slice``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cre_top.gds``
     - layout with the four slices of the same revision merged in; the SRAMs are abstracts with no layout, as the PDK ships them
   * - ``cre_top.lef``
     - abstract for the chip's floorplan, every layer up to M7 closed over the block
   * - ``cre_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at the revision's period, each written alone at its corner from the routed layout
   * - ``cre_top.v``, ``cre_top.def``, ``cre_top.spef``
     - routed netlist, placement and routing, extracted parasitics
   * - ``cre_top.sdc``
     - the block's constraints for both modes, at 909 ps
   * - ``cre_top_eco.sdc``
     - ECO folder only: sets the core period to 869 ps and reads ``cre_top.sdc`` from its own folder for the rest, so the two files must stay side by side
   * - ``cre_top_1200.sdc``
     - 1.20 GHz folder only: sets the core period to 833 ps and reads ``cre_top.sdc`` from its own folder, in the same way
   * - ``cre_top_pin_order.csv``
     - every pin with its edge, position and layer, the same in all three revisions (checked against each routed DEF)
   * - ``cre_top.limits.toml``
     - the targets that sign-off holds the block to, the same in all three revisions

``eco/scripts`` holds the ECO round that makes both later revisions, with its settings for each level and revision: the ECO revision's round starts from the base's routed database, and the 1.20 GHz grade's from the ECO revision's. The slices' folders hold the same set for ``cre_slice``, for a flat timing run of the chip. Take the slice views of the same revision as the top, because the ECO slice has hold buffers at its fill data inputs that the base slice lacks, and the grade's slice has faster cells on its lane paths.

Placement and pins
------------------

The block is 377.73 x 126.63 um. The south edge faces the network-on-chip and carries every data, request, credit and header pin, with each slice's 384 data bits right below it and the request, header and credit pins in the centre. AHB-Lite, both clocks, both resets and scan enter on the west edge. Signal pins are on M4 (west) and M5 (south). The block routes M1 to M7 and its supply pins are the M7 straps (VDD and VSS, 0.544 um wide at a 5.4 um pitch), which the chip's grid must strap over from above.

Clocks, resets and scan
-----------------------

``clk`` reaches every register and SRAM clock pin of the block through its own tree, the slices' trees included. The routers next to the engine see 595 ps of insertion delay at SS, so the chip's tree must add the difference ahead of the ``clk`` pin, as a delay that scales with the corner like a buffer chain. The ECO round leaves the tree as built, but its arrivals move with the new loads and parasitics, so each revision has its own figures. They are measured flat on the routed layouts with ``make clock-tree-report clock-tree-corners`` for the base, ``make clock-tree-report-eco clock-tree-corners-eco`` for the ECO revision and ``make clock-tree-report-1200 clock-tree-corners-1200`` for the 1.20 GHz grade (late arrivals, OCV derates included):

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 22 22

   * - corner
     - revision
     - insertion delay, min to max
     - mean
     - skew
   * - SS
     - base
     - 376.2 to 440.5 ps
     - 414.3 ps
     - 64.3 ps
   * - SS
     - ECO
     - 376.2 to 440.5 ps
     - 414.3 ps
     - 64.3 ps
   * - SS
     - 1.20 GHz
     - 376.4 to 440.6 ps
     - 414.3 ps
     - 64.2 ps
   * - TT
     - base
     - 280.5 to 326.9 ps
     - 306.9 ps
     - 46.4 ps
   * - TT
     - ECO
     - 280.5 to 326.9 ps
     - 306.9 ps
     - 46.4 ps
   * - TT
     - 1.20 GHz
     - 280.6 to 326.9 ps
     - 307.0 ps
     - 46.3 ps
   * - FF
     - base
     - 225.8 to 264.9 ps
     - 246.0 ps
     - 39.1 ps
   * - FF
     - ECO
     - 225.8 to 264.9 ps
     - 246.0 ps
     - 39.1 ps
   * - FF
     - 1.20 GHz
     - 225.9 to 264.9 ps
     - 246.1 ps
     - 39.0 ps

The base and ECO figures come from the layouts of the clean-checkout run of commit e244d69 and its ECO rounds (record of that run), and the 1.20 GHz figures from the grade's first rounds (record of the 1.20 GHz rounds). The base and ECO revisions have the same arrivals to a tenth of a picosecond, because the slice's round added hold buffers on data paths only and the top's round changed nothing. The grade's arrivals differ from theirs by at most 0.2 ps, since its Vt swaps and new sizes change only the loads on a few leaf nets, and its latest register is at 440.6 ps. To balance with the routers at SS, the chip's tree adds 595 - 414 = 181 ps ahead of the pin in every revision, taken against the mean arrival, which puts the block's latest register at 621 ps and its earliest at 557 ps. A buffer chain of that delay at SS gives about 134 ps at TT and 107 ps at FF, in the ratio of the block's own mean arrivals, and the routers' own figures at TT and FF decide the exact amounts. ``hclk`` has its own tree of about 140 ps. The two clocks are asynchronous and are never balanced against each other.

The fabric request, read-return, peer receive and write ports belong to ``clk`` and to its reset ``rst_n``. The router port and the link layer attached to them must reset with ``rst_n``, and must not send a credit or a beat before the first cycle after the engine's reset has ended, as the document *Interface* defines it. ``rst_n`` must stay low for at least 4 cycles of each clock, with both clocks running. ``hresetn`` is the AHB-Lite reset, synchronous to ``hclk``.

In shift mode both clocks run at 100 MHz with ``scan_en`` high. The 12 chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 through the slices, 8 to 10 in the strip on ``clk`` and 11 on ``hclk``. The chains end on an inverted or a true output, and each one's length and polarity is printed by ``make scan-shift-cre_top`` (``make scan-shift-eco-cre_top`` for the ECO revision, ``make scan-shift-1200-cre_top`` for the 1.20 GHz grade). The ECO rounds keep every chain's order and polarity.

Power
-----

The static IR drop of each rail is held to 1.5% in the slice, measured from its M6 pins, and to 1.5% in the top, measured from its M7 pins, within the 3% a rail of the specification. The drop in the chip's grid above the block is not counted in either. Each 128x64 SRAM is counted at 1.2 mW. All three revisions are held to these limits, each at its own period and workload power. When the engine idles, the root clock gates stop the slices and the strip's control logic, so the block draws mostly leakage.

Portrait derivative
-------------------

The portrait block holds the same engine with the same ports, registers, timing budgets and limits, and comes in two revisions: the base at 1.10 GHz and the ECO revision at 1.15 GHz, made from the portrait base's routed layout by the same kind of round. ``make handoff`` writes them to ``build/handoff/portrait/`` and ``build/handoff/portrait_eco/``, with the files listed above under the names ``cre_top_portrait`` and ``cre_slice_portrait``, and the landscape level's constraints and limits beside them (``cre_top.sdc``, with ``cre_top_eco.sdc`` in the ECO folder, and ``cre_top.limits.toml``), since the portrait levels keep them unchanged. A chip that carries both outlines keeps them apart by these names in every view.

Every data, request, header and credit pin is on the block's east edge on M4, each slice's 384 data bits beside that slice and the request, header and credit pins on the channel between slices 1 and 2. AHB-Lite, both clocks, both resets and scan enter on the south edge on M5, below the slice column. In R0 the data edge faces east, so the block goes in R0 on the west memory edge, where the network-on-chip runs east of the memory edge, and mirrored (MY) on the east memory edge, which puts the data edge on the west and keeps the byte order from south to north. The pin order is in ``cre_top_portrait_pin_order.csv``, checked against each routed DEF. The supply pins are the M7 straps, as in the landscape block.

Measured flat on the routed layouts with ``make clock-tree-report-portrait clock-tree-corners-portrait`` and ``make clock-tree-report-portrait-eco clock-tree-corners-portrait-eco`` (late arrivals, OCV derates included), ``clk`` reaches every register and SRAM clock pin of the portrait block as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 22 22

   * - corner
     - revision
     - insertion delay, min to max
     - mean
     - skew
   * - SS
     - base
     - 409.5 to 475.0 ps
     - 447.9 ps
     - 65.4 ps
   * - SS
     - ECO
     - 409.5 to 475.0 ps
     - 447.9 ps
     - 65.5 ps
   * - TT
     - base and ECO
     - 303.0 to 351.0 ps
     - 330.9 ps
     - 48.0 ps
   * - FF
     - base and ECO
     - 240.5 to 281.4 ps
     - 265.0 ps
     - 40.9 ps

These figures come from the portrait layouts of commit c831087 and its ECO rounds (records of the portrait base and its 1.15 GHz revision). The portrait trunk starts at the south edge and runs north to the middle of the block, and its mean arrival at SS is 34 ps later than the landscape block's. To balance with the routers at SS, the chip's tree adds 595 - 448 = 147 ps ahead of the pin, taken against the mean arrival, which puts the latest register at 622 ps and the earliest at 557 ps. In the ratio of the block's own mean arrivals, that is about 109 ps at TT and 87 ps at FF. The ECO round padded hold at the slice's inputs and changed nothing at the top, so both revisions have the same arrivals within 0.1 ps. Take the slice views of the same revision as the top.

The scan chains, resets and the static IR budget are those of the landscape block. ``make scan-shift-cre_top_portrait`` prints each chain's length and polarity.

