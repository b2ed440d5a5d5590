Top, first floorplan and placement
==================================

The top was floorplanned around four copies of the first-pass slice
(171.1 by 162.0 um), which gave a die of 413.0 by 388.8 um against the
planned 335 by 320 um. Slices sit at x 10.4 (R0) and 231.6 (MY), y 43.2 and
216.0, with a 10.8 um channel between the stacked slices, 50.1 um between
the slice columns for the 30 um spine, and the PLL at (2.16, 2.16) with an
8 um halo and an M1 to M5 blockage.

Placement of the spine gave -95.0 ps of setup slack and +6.0 ps of hold. The
slice entered as an abstract and a timing model of its placed database, not
of a routed one, so the figures are estimates.

The stage's own setup check reported two faults that remain open:

* 4,547 register clock pins with several clocks: the hclk registers see both
  hclk and ref_clk through the hclk clock mux, because the flow's SDC does
  not hold ``test_mode``.
* 116 unconstrained endpoints, the constant AXI ID, size and burst outputs.

The top was not carried further in this run.
