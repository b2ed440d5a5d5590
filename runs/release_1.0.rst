Release 1.0 run
===============

``make signoff`` ran once in a clean clone of commit 827e583, on an empty
build folder and 8 threads, from 2026-12-23 22:37 to 2026-12-24 02:09 UTC
(3 h 32 min). It built both levels to GDS, signed off each, ran our own
checks and wrote the hand-off views. The slice signed off. The top did not,
and neither did our flat-timing check.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - slice, synthesis to views
     - 00:10
     - 0 router markers, ECO -29.8 to -1.0 ps at SS in the flow
   * - slice sign-off, beside the top's build
     - 00:23
     - SIGNOFF PASS, 27 checks pass
   * - top, synthesis to GDS
     - 01:44
     - 0 router markers before and after the ECO's route
   * - hand-off views and read-back
     - 01:53
     - pass
   * - own checks (``make checks``)
     - 02:03
     - FAIL, flat timing only
   * - top sign-off
     - 02:09
     - SIGNOFF OPEN, 26 checks pass, slack and electrical open

The clone stood outside the project's usual folder, so sign-off found no
locked limits beside it and its lock check read N/A at both levels. The
lock check of the same commit in the project's checkout passes. Each
sign-off ran with ``--record`` and wrote ``runs/signoff.csv``, which is
committed from this run. ``runs/release_1.0.txt`` holds every check item of
both levels, the own checks and the stage digests, written by
``scripts/release_figures.py``. ``runs/release_paths.txt`` holds the worst
paths of each level at SS (setup) and FF (hold).

Slice
-----

Stamps synth 3d7194ee to place f4edadff equal the third pass's. The tree
(cts 7ae8e9f9) splits clock gates by span as well as count, and the clock
pins that the third pass left at up to 118.7 ps now pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass
     - Release 1.0
   * - trimmed latency (SS, flow)
     - 280 to 327 ps
     - 266.5 to 314.3 ps, median 283.0
   * - clock-pin slew at TT (sign-off)
     - 118.7 ps on 95 pins (open)
     - 44.8 ps
   * - setup / hold (sign-off)
     - +15.5 / +6.2 ps
     - +6.3 / +6.8 ps
   * - static drop on VDD / VSS
     - 0.245% / passes
     - 0.245% / 0.229%
   * - power at TT (workload)
     - 31.1 mW
     - 33.0 mW
   * - verdict
     - OPEN (clocks)
     - PASS

Top
---

Stamps synth f3b79294, floorplan 0e37575d, pdn c82b2eb3, scan 9b61a493,
place 33535e43, cts 078ad4cb, grt 646cd6c5, drt e5e987e1, eco 3aedfa7f,
final 6d01d265, gds 1de1f377.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - CLKOUT to slice pins (SS)
     - 286.3 to 287.1 ps, 0.8 ps apart
   * - spine registers against slice pin plus slice mean (SS)
     - target 520.0 ps, quadrant means 525.2 to 530.3 ps
   * - ``axiN_aclk`` against AXI registers (SS, flow)
     - 6.8 to 6.9 ps early, no stage cells needed
   * - global route, SS setup / FF hold
     - +5.1 / +9.0 ps, no tile over capacity
   * - detailed route
     - 0 violations, 1,483 s
   * - ECO, func session (estimate)
     - SS setup -38.6 to +13.7 ps, 426 cells
   * - ECO, scan session
     - scan hold -87.2 / -71.0 ps (SS / FF) to +13.8 / +7.0 ps after the
       route, 1,115 hold cells
   * - sign-off
     - 26 checks pass, drc, lvs, routing, clocks, ir, power, levels among
       them
   * - power at TT (workload)
     - 149.7 mW
   * - static drop VDD / VSS / VDDA / VSSA
     - 0.90% / 1.46% / 0.35% / 0.18% (at most 1.6%)

Open in sign-off:

* Slack. Func setup is -32.4 ps at SS on ``scan_in[3]`` into slice 1. The
  path leaves the port and reaches the slice through a BUFx2 that drives
  29.7 fF, 163 ps in all, under the 450 ps budget that scan ports keep in
  func mode. Slice 3's scan outputs miss by 14.4 ps. Scan hold is -6.1 ps
  at FF on 306 endpoints, all AXI inputs into the slices. In scan mode the
  AXI inputs count from a spine register at the clk_scan mean, which the
  tree balances to the slices' registers at SS. At FF, with the early
  derate on that register and the late one on the slice's clock, it is
  about 80 ps earlier than they are, and hold cells there cost func setup
  on the same wires. Scan removal on
  ``ahb_hresetn`` misses by 3.1 ps at SS.
* Electrical. 61 total-scan outputs reach 0.418 ns of slew at SS (at most
  0.32). Each drives the same configuration input of all four slices.

``make checks`` passed every check but flat timing. Insertion (530.8 ps)
and skew (75.7 ps) pass with the forwarded ports, and AXI setup and hold
pass in all four placements. The forwarded ports arrive 31.3 to 31.5 ps
before their AXI registers' mean at SS and 19.5 to 19.7 ps at FF (at most
10), where the flow, on the slice's views, read 6.8 ps. Flat func setup is
-44.9 ps at SS and flat scan hold -14.6 ps.

ECO trial after the release
---------------------------

The ECO stage was run again on this run's routed top (commit 6dd7566,
6 threads) with two changes. The scan-mode pass kept its hold cells behind
a driver only within that driver's func setup slack at SS less 25 ps, and
the slew repair used a 30% margin. Sign-off of that top read worse on
every open item, so the change was reverted (commit 1507ebd).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Trial
   * - func setup at SS
     - -32.4 ps
     - -47.0 ps
   * - scan hold at FF
     - -6.1 ps, 306 endpoints
     - -33.8 ps, 286 endpoints
   * - total-scan slew at SS
     - 0.418 ns, 61 pins
     - 0.406 ns, 57 pins

Drive stage after the release
-----------------------------

The total-scan outputs that break the slew limit are BUFx2 cells, each
driving one configuration input of all four slices over about 250 um
(64 fF). The flow's own timing of the release's final database shows them
too (up to 0.35 ns at SS), so the ECO's repair_design leaves them for a
reason other than the margin. The same weak buffers sit on the failing func
setup path (a BUFx2 driving 29.7 fF from ``scan_in[3]`` into slice 1).

A new stage after the ECO (``make drive-top``, commit 30d0468) resizes, on
the extracted parasitics, every buffer whose output slew at SS is over
200 ps and every buffer with over 80 ps on a failing setup path, to BUFx6f
or BUFx8, and routes only their nets again. Run under make on the
release's routed and ECO'd top (stamps up to eco equal the release's):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - With the drive stage
   * - buffers resized, nets routed again
     -
     - 246, 491, 0 router markers, 1,242 s
   * - SS setup / FF hold in the flow
     - -33.7 / +7.0 ps
     - -16.9 / +6.7 ps
   * - total-scan slew at SS (sign-off)
     - 0.418 ns, 61 pins
     - passes (electrical, 13 of 13 items)
   * - func setup at SS (sign-off)
     - -32.4 ps
     - -8.8 ps
   * - scan outputs, func setup at SS (sign-off)
     - -14.4 ps
     - -13.4 ps
   * - scan hold at FF (sign-off)
     - -6.1 ps, 306 endpoints
     - -5.7 ps, 277 endpoints
   * - verdict
     - OPEN, 26 checks pass
     - OPEN, 29 checks pass (lock and record among them), slack open (runs/asc_top_drive_signoff.txt)

Our flat check on this top: func setup at SS +6.4 ps (-44.9 ps in the
release), insertion 531.0 ps and skew 75.7 ps, the forwarded ports still
31.3 to 31.5 ps early at SS, and scan hold -14.4 ps at SS.
