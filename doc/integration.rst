Integration notes
=================

This note is for the team that places the engine in the accelerator. The engine is delivered as one hard block, ``cre_top``, with the four slice placements inside it. What is seen at its ports is specified in the document *Interface*.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cre_top.gds``
     - layout with the four slices merged in; the SRAMs are abstracts with no layout, as the PDK ships them
   * - ``cre_top.lef``
     - abstract for the chip's floorplan, every layer up to M7 closed over the block
   * - ``cre_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, each written alone at its corner from the routed layout
   * - ``cre_top.v``, ``cre_top.def``, ``cre_top.spef``
     - routed netlist, placement and routing, extracted parasitics
   * - ``cre_top.sdc``
     - the block's constraints for both modes
   * - ``cre_top_pin_order.csv``
     - every pin with its edge, position and layer (generated from the routed DEF)

The same set for ``cre_slice`` lies beside it, for a flat timing run of the chip.

Placement and pins
------------------

The block is 377.73 x 126.63 um. The south edge faces the network-on-chip and carries every data, request, credit and header pin, with each slice's 384 data bits right below it and the request, header and credit pins in the centre. AHB-Lite, both clocks, both resets and scan enter on the west edge. Signal pins are on M4 (west) and M5 (south). The block routes M1 to M7 and its supply pins are the M7 straps (VDD and VSS, 0.544 um wide at a 5.4 um pitch), which the chip's grid must strap over from above.

Clocks, resets and scan
-----------------------

``clk`` reaches every register and SRAM clock pin of the block through its own tree, the slices' trees included. The routers next to the engine see 595 ps of insertion delay at SS, so the chip's tree must add the difference ahead of the ``clk`` pin, as a delay that scales with the corner like a buffer chain. Measured flat on the routed layouts with ``make clock-tree-report clock-tree-corners`` (late arrivals, OCV derates included):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - insertion delay, min to max
     - mean
     - skew
   * - SS
     - 358.8 to 390.3 ps
     - 373.2 ps
     - 31.5 ps
   * - TT
     - 266.5 to 291.1 ps
     - 277.2 ps
     - 24.6 ps
   * - FF
     - 213.4 to 234.0 ps
     - 222.5 ps
     - 20.7 ps

To balance with the routers at SS, the chip's tree adds about 595 - 373 = 222 ps ahead of the pin, taken against the mean arrival, which puts the block's latest register at 612 ps and its earliest at 581 ps. A buffer chain of that delay at SS gives about 165 ps at TT and 132 ps at FF if it scales like the block's own tree (373 to 277 to 223 ps). The routers' own figures at TT and FF decide the exact amounts. The figures above come from the layouts of commit ac635e4. ``hclk`` has its own tree of about 140 ps. The two clocks are asynchronous and are never balanced against each other.

The fabric request, read-return, peer receive and write ports belong to ``clk`` and to its reset ``rst_n``. The router port and the link layer attached to them must reset with ``rst_n``, and must not send a credit or a beat before the first cycle after the engine's reset has ended, as the document *Interface* defines it. ``rst_n`` must stay low for at least 4 cycles of each clock, with both clocks running. ``hresetn`` is the AHB-Lite reset, synchronous to ``hclk``.

In shift mode both clocks run at 100 MHz with ``scan_en`` high. The 12 chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 through the slices, 8 to 10 in the strip on ``clk`` and 11 on ``hclk``. The chains end on an inverted or a true output, and each one's length and polarity is printed by ``make scan-shift-cre_top``.

Power
-----

The static IR drop of each rail is held to 1.5% in the slice, measured from its M6 pins, and to 1.5% in the top, measured from its M7 pins, within the 3% a rail of the specification. The drop in the chip's grid above the block is not counted in either. Each 128x64 SRAM is counted at 1.2 mW. When the engine idles, the root clock gates stop the slices and the strip's control logic, so the block draws mostly leakage.
