Top, first pass to GDS
======================

Built with make from commit 8839ffc on the routed slice's views (slice
stamps: eco de3fe183, final 802a3c3f, views 088ae960). The GDS stage was
run as ``make gds-top -o views-slice``: the slice's ECO script had changed
since its run (the write-order fix), and without ``-o`` make would have
routed the slice again and then the whole top. Every top stage reported
its inputs unchanged, and the GDS was streamed from the top's final stage.

Stages (top stamps)
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan 82a2ba43
     - die 354.240 x 328.320 um, core inset 2.16 um; slices at x 10.368
       (R0) and 202.176 (MY), y 43.200 and 181.440; stacked slices 2.16 um
       apart, 10.06 um to the spine; PLL at the southwest corner, 8 um halo,
       M1 to M5 blockage with the M4 and M5 pin window open
   * - place 8a3a49bd
     - -9.2 ps setup at SS (placement parasitics), 4 spine chains of 1,391,
       1,391, 1,389 and 378 flops, one lockup latch
   * - cts 5b3fbd08
     - H trunk in SLVT: CLKOUT to the four slice pins 290.2 to 290.9 ps at
       SS; the slice view's insertion 315.6 ps, so the spine registers were
       trimmed to 606.2 ps (601 to 621 ps by quadrant); 926 clock, 36 trim
       and 331 hold buffers
   * - grt f9199418
     - +5.9 ps setup at SS, +10.0 ps hold at FF, no tile over capacity
   * - drt bd914f52
     - 0 violations, 2,040 s on 8 threads
   * - eco 24ff54c5
     - extracted: -20.4 ps setup at SS, +5.0 ps hold at FF before; repair
       resized 7 cells and added one hold buffer; after the full reroute
       -24.0 ps at SS and -0.6 ps hold at FF (flow SDC, scan enable free);
       0 violations; 2,175 s
   * - final 102d22b3
     - CLKOUT to the slice pins 267.5 to 278.1 ps at SS after extraction
       (10.6 ps apart); the flow's own static drop estimate 0.80% on VDD,
       1.29% on VSS, 0.35% on VDDA and 0.18% on VSSA
   * - gds 3f232a57
     - 136.6 MB, the slice's GDS and the PLL's layout merged

What it showed
--------------

* The worst setup path at SS is the top's scan input into
  ``u_slice3/scan_in[0]``. After the slice's scan restitch by clock leaf,
  a chain starts at a register that may lie far from the scan ports, so
  the slice's own setup requirement at that pin is large. No repair at the
  top can reach it: it is the input buffer and the slice's arc.
* The full reroute of the ECO made setup worse (-20.4 to -24.0 ps) and
  moved FF hold from +5.0 to -0.6 ps. The same happened in the slice. A
  route that keeps untouched wires is needed; the router of this OpenROAD
  routed every net again over its old wires when they were kept.
* The trunk in SLVT brought CLKOUT to the slice pins from 320 ps (LVT, the
  earlier top) to 290 ps before routing and 268 to 278 ps after extraction.

Sign-off and flat timing are in ``asc_top_signoff.txt`` and the README.
