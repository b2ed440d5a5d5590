Top, floorplan to global routing
================================

The top was floorplanned, given its grid and scan, placed, given its clock
tree and globally routed around the views of the placed slice (make
slice-views, 141.696 x 133.920 um). The slice had not been routed, so its
abstract and timing model are those of its placement.

Floorplan and grid
------------------

The die is 354.240 by 326.160 um against the planned 335 by 320 um. The
slices sit at x 10.368 (R0) and 202.176 (MY), y 43.200 and 181.440, with a
4.32 um channel between the stacked slices, 10 um channels to a 30.1 um
spine and edge strips of 10.4 to 10.8 um. The PLL sits at the southwest
corner with an 8 um halo and an M1 to M5 blockage that leaves its M4 pin
window (10.8 to 23.5 um) open.

The core grid has M1 and M2 rails, M7 straps of 0.544 um and M8 and M9 straps
of 1.6 um. The slices' M6 pins are joined by V6 arrays under every M7 strap.
VDDA and VSSA each have a bus of five 1.6 um straps on M9 and M8 down to the
PLL, with the core grid kept 8 um away. Bumps of 16 um lie on a 50 um grid
for each of VDD and VSS (48 and 36 bumps), one each for VDDA and VSSA.

Scan and placement
------------------

4,549 spine flops were swapped to SDFH, and four spine chains stitched
(1,391, 1,391, 1,389 and 378 flops, one lockup latch). Six reset-synchronizer
flops have no scan twin. Placement ended at -3.8 ps of setup at SS and
+8.7 ps of hold, 26,713 cells.

Clock tree
----------

The trunk runs from ``u_pll/CLKOUT`` through the clock mux in three BUFx24
stages, with a BUFx24 at the head of each arm of the H and a BUFx12 at each
slice pin. The four slice pins are reached at 319.2 to 320.0 ps at SS
(spread 0.8 ps) and 221.6 to 222.3 ps at FF, against the planned 300 ps.
With the slice's own 342.6 ps the spine registers were balanced to 662.6 ps,
over the 595 ps total of the plan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
   * - place-top
     - -3.8 / -3.8 ps
     - +8.7 ps (SS)
   * - cts-top
     - -14.4 / -82.3 ps
     - +8.3 ps
   * - grt-top
     - -18.3 / -87.7 ps
     - +10.0 ps

Global routing ended with no tile over capacity. Detailed routing of the top
was running when this record was written.
