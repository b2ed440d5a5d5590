Third pass: forwarded core clocks, the slice tree and the slice's last items
============================================================================

The inputs are commit f5d22b4: the forwarded core clocks (review S1, F1 to
F3), the slice tree with sized clock gates that drive their registers, the
forwarded clock's tap, clock cells kept off row ends, the slice ECO without
the setup-breaking hold flag, and the top's forwarded-clock balance. The
slice ran under make from synthesis to its views on 8 threads (one restart
at the clock tree, below). Sign-off ran whole on it. The top then ran under
make on those views (section Top).

Slice
-----

Stamps: synth 3d7194ee, floorplan 82a393eb, pdn 555f6658, scan c7a3ca6b,
place f4edadff, cts 05ef73d5, grt 5c2102da, drt 9229af2a, eco fa0f1817,
final 3d50a979, gds 78e34b76, views 418f5fb1. The outline is the one frozen
with the RTL, 141.696 x 136.080 um (19,282 um2, the goal's limit).

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - This pass
   * - synthesis
     - 39,522 cells
     - 39,516 cells (the forwarded clock's gate and enable added)
   * - clock tree, as built (SS)
     - 180 to 381 ps, median 302
     - 206 to 316 ps, median 266
   * - clock tree, after the trim (SS)
     - 306 to 378 ps, 1,492 trim buffers
     - 280 to 327 ps, median 291, 1,154 trim buffers
   * - clock gates
     - 13 cloned into 32 more, all ICGx1, each with a subtree
     - 153 cloned into 420 more, 602 sized (ICGx4, ICGx5 at the SRAMs),
       no subtree
   * - ``axi_aclk`` at its pin
     - none
     - 39.4 ps ahead of the AXI registers' mean in the flow, 48.9 ps in the
       SS view
   * - global route, SS setup / FF hold
     - +6.1 / -6.7 ps
     - +6.0 / +5.0 ps, densest squares 88%, 83%, 81%
   * - detailed route
     - 1 marker after 30 passes, 3,064 s
     - 0 violations, 1,954 s
   * - ECO, SS setup before / after
     - -27.9 / -63.0 ps
     - -16.4 / +13.7 ps, FF hold +1.6 / +5.4 ps, 313 cells, 0 violations
   * - sign-off setup / hold
     - -63.0 / +5.3 ps
     - +15.5 / +6.2 ps
   * - static drop on VDD
     - 0.427% at a clock leaf buffer
     - 0.245% (1.714 mV)
   * - data slew
     - 0.358 ns on 10 pins
     - passes
   * - clock-pin slew at TT
     - 111.2 ps on 2 pins
     - 118.7 ps on 95 pins (open, below)
   * - power (TT, workload)
     - 30.3 mW
     - 31.1 mW

Clock tree. The slice's latest registers were the gated ones: synthesis
maps every gate to an ICGx1, the builder made a three-level subtree below
each, and the ICGx1 in front of each SRAM took 151 ps to drive its 25 fF
clock pin. The trim then lifted the whole slice to them. Gates are now
cloned to at most 16 registers, sized to ICGx4 (ICGx5 in front of a macro),
and the tree is built on the clk net alone, so each gate drives its
registers directly. The trim target (the 95th percentile) fell from 325 to
299 ps, the latest register from 378 to 327 ps. Figures include the 46 ps of
the SDC's driving cell on the clock port, which the views leave out; in the
SS view the mean register latency is 242.6 ps (second pass 284.2).

Static drop. The worst drop of the second pass sat on a leaf buffer 0.4 um
from a row end at a macro halo, where the rails are fed from one side. Tree
buffers and clock gates within 2.7 um of a row end now move inward (640
cells). With the sized gates spreading the leaf current, the worst drop on
VDD is 1.714 mV, 0.245%, with the M5 straps still at 2.7 um
(``runs/asc_slice_drop_vdd.png``, made by ``scripts/drop_map.py`` from the
sign-off's ir voltages, 3 mV full scale).

Data slew. The node packer's 56 um nets from the rotator to eight word
registers are now repaired in the ECO with a 10% slew margin. A first try
split long nets at 40 um at the tree and global route instead: it strung a
dozen buffers on the rewriter's phase path and global route read -177.2 ps
at SS, so that run was stopped in detailed routing and the change taken out.

ECO. The hold pass no longer may spend setup; setup ends at +13.7 ps in the
flow and +15.5 ps in sign-off. The forwarded clock's enable flop gets the
same two delay cells on its reset pin as the synchronizer.

Clock-pin slew (open). Eleven gates drive 13 to 17 registers each that lie
far apart, because gates were split by count alone. At TT 95 clock pins see
61 to 119 ps (limit 60). Sizing the eleven gates to ICGx8DC in a trial on
the final database left 25 pins at up to 92.9 ps, so the wire dominates.
Split by span as well (half-perimeter at most 24 um), a clock-tree trial on
this placement gave no clock pin over 80 ps at SS (worst 62.3 ps, against
146.6 ps by count alone), 761 clones, and a trimmed latency of 267 to 314 ps.
That change is in the flow (commit 183bafe). A trial build of it from the
same placement to the final database (ECO -29.8 to -1.0 ps at SS in the
flow, 325 cells) passes clocks, slack (+6.3 ps setup, +6.8 ps hold) and
electrical in sign-off (``--only``, ``-D slice_build``). The slice in
``build/`` and the top on it were not rebuilt with it in this session.

Sign-off of this slice (whole run, ``runs/asc_slice_signoff.txt``): every
check passes but clocks (above) and record, whose figures changed with the
design; the record is taken again with ``--record``.

Top
---

Stamps: synth f3b79294, floorplan 5462992c, pdn 9fe7f271, scan 9fa5062c,
place 624c5746, cts 2eb56eaa, grt 311b8069, drt b7735255. The top's outline
is 354.240 x 328.320 um, 116,304 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - CLKOUT to slice pins (SS)
     - 286.0 to 286.7 ps, 0.7 ps apart
   * - spine registers (SS)
     - target 529.4 ps (slice pin plus the slice's mean 242.6 ps), quadrant
       means 524.1 to 537.9 ps
   * - ``axiN_aclk`` against the AXI registers (SS)
     - +12.8 to +13.2 ps after the tree; +12.4 to +12.6 on the routed top;
       +0.9 to +1.0 ps after the ECO resized the stage cells
   * - global route, SS setup / FF hold
     - -9.0 / +10.0 ps
   * - detailed route
     - 0 violations, 2,045 s
   * - ECO, func session (estimate)
     - SS setup -20.2 to +27.7 ps, SS hold -16.5 to +16.2 ps, 410 cells,
       42 func-critical nets
   * - ECO, scan session
     - scan hold -72.0 / -78.3 ps (SS / FF) to +13.3 / +3.8 ps after the
       route, 1,246 hold cells, the 42 nets held untouched; 1 router marker
       left, so the stage failed

The clock-tree stage pads each forwarded port in BUFx2 steps and overshot
by about 13 ps (at most 10). The ECO now measures each port on the extracted
parasitics and resizes its stage cells; the four ports came to within 1 ps.
The first ECO session stopped at its critical-net list on a pin without a
net, after writing its database (fixed in 28ffc3a, then run again). The
scan session's route left one marker, so the stage failed. Final, GDS and
sign-off were run by hand on its database.

Sign-off of this top (whole run, ``runs/asc_top_signoff.txt``): 24 checks
pass, drc among them (its pending row is removed). Open: slack (func setup
-70.1 ps at SS on ``axi0_wready``, where the scan session put two HB4 cells
on a path with more than 40 ps of func slack; -51.0 ps on slice 3's scan
outputs; scan hold -6.4 ps at FF), electrical (56 total-scan outputs at up
to 0.40 ns) and levels (the slice is OPEN). Crossings failed on the
registered lock into the AXI VALID and READY outputs, through the slices'
reset gate: an entry was added and the check passes. Record was taken again
with ``--record`` on the checks that moved.

Flat timing (``runs/flat_timing.txt``): insertion 547.4 ps and skew 82.5 ps
at SS with the four forwarded ports (376.2 ps and 53.9 ps at FF), both
within the 595 and 100 ps. The forwarded ports arrive 26.7 ps before their
AXI registers' mean at SS and 14.8 ps at FF: the top balanced them to the
slice view, which is written with an ideal clock input, and the slice's
lead is 63.3 ps flat against 48.9 ps in the view. AXI hold at FF passes in
all four placements (+44 to +47 ps); AXI setup at SS misses by 54.8 ps on
axi0 and axi1 from the same hold cells.
