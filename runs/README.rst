Runs
====

The first three rows come from commit 5b637ee (first-pass RTL), the rest from
the commits they name. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty; hold with 8 ps, at SS before the clock tree and at FF after it.
Parasitics are estimated from placement, or from global routing where the
stage is global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - place-slice, first
     - global placement
     - -962.6
     - -3,233,757
     - 10.3
     - 1.89% tiles in routability iterations
     - not routed
     - 80,146 cells, 11,155 um2
   * - place-slice, scan enable fixed
     - detailed placement
     - +2.2
     - 0
     - +10.4
     - not read
     - not routed
     - 80,087 cells, 10,996 um2, die 171.1 x 162.0 um
   * - place-top, first
     - placement of the spine
     - -95.0
     - -200.1
     - +6.0
     - not read
     - not routed
     - die 413.0 x 388.8 um

   * - place-slice 1d281731, commit f59c4c5
     - detailed placement
     - +53.3
     - 0
     - +9.6 (SS)
     - not read
     - not routed
     - 40,396 cells, 6,587 um2, die 141.7 x 136.1 um
   * - cts-slice d00d7c6f, commit f59c4c5
     - clock tree, trim, scan restitch, repair
     - +13.3
     - 0
     - +0.1 (FF)
     - not routed
     - not routed
     - 3,183 clock and 1,777 hold buffers
   * - grt-slice, commit 873c96c (pins at one track)
     - global routing, stopped
     - not reached
     - not reached
     - not reached
     - 1,831 after two iterations, at the west AXI pins
     - not routed
     -
   * - grt-slice, commit 2562dc7
     - global routing
     - -54.1
     - -233.6
     - +5.0 (FF)
     - 0
     - not routed
     -
   * - grt-slice b0973797, commit f59c4c5
     - global routing
     - +7.2
     - 0
     - +1.4 (FF)
     - 0
     - not routed
     - 477,014 um of wire
   * - route-slice, commit f59c4c5
     - detailed routing, stopped in its second pass
     -
     -
     -
     -
     - 32,210 after the first pass
     -

   * - grt-slice a796ebc0, commit 81c0e1f
     - global routing
     - +5.1
     - 0
     - +5.0 (FF)
     - 0; densest 10 um squares 84, 82, 81%
     - not routed
     - 480,061 um of wire
   * - route-slice 6099fc12, commit 81c0e1f
     - detailed routing, 8 passes, 2,084 s
     - not extracted
     -
     -
     -
     - 0 (router's count); no antenna faults
     -
   * - final-slice on 8_route (before the ECO stage), commit 81c0e1f
     - fill and extraction
     - -12.7
     - -180.0
     - -2.4 (FF)
     -
     - 0 (router's count)
     -
   * - eco-slice de3fe183, commit a9e7979 plus the ECO script
     - repair on extracted parasitics, full reroute (2,684 s)
     - +7.7
     - 0
     - -19.9 (FF), TNS -53.1
     -
     - 0 (router's count); the database was written after extraction
     - 32 cells added or resized

   * - place-top, commit 0a737fe (placed slice views)
     - detailed placement
     - -3.8
     - -3.8
     - +8.7 (SS)
     - not read
     - not routed
     - 26,713 cells, die 354.2 x 326.2 um
   * - cts-top, commit 0a737fe
     - clock tree and repair
     - -14.4
     - -82.3
     - +8.3 (FF)
     - not routed
     - not routed
     - 939 clock and 256 hold buffers
   * - grt-top, commit 0a737fe
     - global routing
     - -18.3
     - -87.7
     - +10.0 (FF)
     - 0 tiles over capacity
     - not routed
     -

   * - grt-top f9199418, commit 8839ffc (routed slice views)
     - global routing
     - +5.9
     - 0
     - +10.0 (FF)
     - 0 tiles over capacity
     - not routed
     - 926 clock, 36 trim and 331 hold buffers
   * - route-top bd914f52, commit 8839ffc
     - detailed routing, 2,040 s
     - not extracted
     -
     -
     -
     - 0 (router's count)
     -
   * - eco-top 24ff54c5, commit 8839ffc
     - repair on extracted parasitics, full reroute (2,175 s)
     - -24.0
     - -24.2
     - -0.6 (FF)
     -
     - 0 (router's count)
     - 6 cells added or resized
   * - gds-top 3f232a57, commit 8839ffc
     - fill, extraction, GDS
     - -24.0
     - -24.2
     - -0.6 (FF)
     -
     -
     - die 354.2 x 328.3 um, 28,403 top cells
   * - grt-slice 5c1d4c60, commit 42d5040
     - global routing
     - +6.1
     - 0
     - -6.7 (FF)
     - 0; densest 10 um squares 88%, 85%, 84%
     - not routed
     - 1,492 trim and 1,630 hold buffers
   * - drt-slice d783ebf4, commit 99910ba
     - detailed routing, 30 passes
     -
     -
     -
     -
     - 1 (router's count), 3,064 s
     -
   * - eco-slice, commit 99910ba (stage failed; final, GDS and sign-off by hand)
     - ECO, fill, extraction, GDS
     - -63.0
     - -11,353
     - +5.3 (FF)
     -
     - 1 (router's count); sign-off routing, drc and lvs pass
     - 331 cells added or resized
   * - top trial gds aa2a2cef, commit 99910ba, first slice's views
     - fill, extraction, GDS
     - -58.9 (flow SDC)
     - -460.5
     - +8.2 (FF); scan mode +6.2 (SS)
     - 0
     - 0 (router's count)
     - 420 cells in the func ECO pass, 1,288 in the scan-mode pass
   * - grt-slice, commit f5d22b4 before its last change (repair_design -max_wire_length 40)
     - global route, stopped in detailed routing
     - -177.2
     - -3,506.5
     - +4.0 / -14.7 (SS / FF)
     - 0
     - not routed
     - long nets split into strings of buffers on the rewriter's phase path
   * - cts-slice 05ef73d5, commit f5d22b4
     - clock tree, trim, repair
     - +13.0
     - 0
     - +3.8 (FF)
     - not read
     - not routed
     - 602 gates sized, 420 clones, trimmed 280 to 327 ps
   * - grt-slice 5c2102da, commit f5d22b4
     - global route
     - +6.0
     - 0
     - +5.0 (FF)
     - 0
     - not routed
     - densest squares 88%, 83%, 81%
   * - eco-slice fa0f1817, commit f5d22b4 (drt 9229af2a, 0 violations, 1,954 s)
     - ECO, fill, extraction, GDS, views
     - +15.5 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0; sign-off SIGNOFF OPEN, clocks open
     - 313 cells in the ECO, 31.1 mW
   * - cts-slice trial, commit 183bafe (gates split by span), same placement
     - clock tree, trim
     - not repaired
     -
     -
     -
     - not routed
     - 761 clones; no clock pin over 80 ps at SS (146.6 ps by count alone)
   * - top of commit f5d22b4 on that slice, cts 2eb56eaa, grt 311b8069, drt b7735255
     - detailed route; ECO running at landing
     - -9.0 (global route)
     - -9.0
     - +10.0 (FF)
     - 0
     - 0 (router's count), 2,045 s
     - forwarded ports 12.8 to 13.2 ps late after the tree
   * - Release 1.0, slice, commit 827e583 (make signoff, clean clone)
     - sign-off
     - +6.3 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - none over capacity
     - 0 (router and sign-off)
     - SIGNOFF PASS, 27 checks
   * - Release 1.0, top, commit 827e583
     - sign-off
     - -32.4 (sign-off)
     - -45.7
     - -6.1 (FF, scan mode)
     - 0 tiles over capacity
     - 0 (router and sign-off)
     - SIGNOFF OPEN (slack, electrical)
   * - ECO trial on the release's routed top, commit 6dd7566, 6 threads
     - sign-off
     - -47.0
     - -89.2
     - -33.8 (FF, scan mode)
     - not read
     - 0
     - worse than the release, reverted in 1507ebd
   * - resize trial on the release's top after its ECO (own script, not committed)
     - see release_1.0.rst
     -
     -
     -
     -
     -
     -
   * - drive stage, commit 30d0468, on the release's top
     - sign-off
     - -8.8 (sign-off)
     - -8.8
     - -5.7 (FF, scan mode)
     - not read
     - 0
     - SIGNOFF OPEN (slack), 29 checks pass
   * - pad trial on a copy of the drive-stage build (first form of eco_pad.tcl)
     - pad stage, not signed off
     - -8.8 (pad stage)
     -
     - +1.3 (FF, scan mode)
     - not read
     - 0
     - 689 HB1 pads; see fourth_pass.rst
   * - fourth pass, make signoff at 4657d61 (top stages to drive from dfb3ab7)
     - sign-off
     - +16.6 (sign-off)
     - 0
     - -5.2 (FF, scan mode, 4 endpoints)
     - not read
     - 0 (router and sign-off)
     - slice PASS; top SIGNOFF OPEN (slack), 28 checks pass; own checks pass
   * - eco-slice, commit 5d744ec (scan-launch hold bound on every AXI input)
     - ECO's detailed route, stopped after eight passes
     -
     -
     -
     -
     - about 7,300 markers
     - 569 HB4 cells in the AXI port band; see fifth_pass.rst
   * - fifth pass, slice, commit 7196380 (make signoff, clean clone, empty build)
     - sign-off
     - +13.2 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF PASS, 28 checks, lock included
   * - fifth pass, top, commit 7196380
     - sign-off
     - +14.2 (sign-off)
     - 0
     - +4.7 (FF, scan mode)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF FAIL: one slew pin (0.356 ns) and a pending row with nothing
       under it; own checks pass
   * - PLL control region trial on the fifth pass's build (not on main)
     - sign-off
     - +9.7 (sign-off, output setup)
     - 0
     - +5.0 (FF, scan mode)
     - not read
     - 0 (router and sign-off)
     - top sign-off fails on the stale pending row alone; flat setup -35.2
       ps (rst_n to the north slices' arvalid); see fifth_pass.rst
   * - drive stage for logic cells, flow of commit 443e2af, stages to the top's ECO from the clean run
     - sign-off
     - +14.8 (sign-off)
     - 0
     - +4.4 (FF, scan mode)
     - not read
     - 0 (router and sign-off)
     - slice PASS; top fails on the stale pending row alone (slew 0.298
       ns); own checks pass; signed off again with the pending list empty: SIGNOFF PASS, 30 checks
   * - Release 2.0, slice, commit 3fc181b (make signoff, clean clone, empty build)
     - sign-off
     - +13.2 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF PASS, 28 checks, lock included; with --release 29
   * - Release 2.0, top, commit 3fc181b
     - sign-off
     - +14.8 (sign-off)
     - 0
     - +4.4 (FF, scan mode)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF PASS, 29 checks; with --release 30; own checks and
       hand-off pass; see release_2.0.rst
   * - PLL control region, second form, branch pll-fence2 (commit 0a8858e), top from placement on the drive run's build, 4 threads
     - sign-off
     - +17.7 (sign-off)
     - 0
     - +5.0 (FF, scan mode)
     - not read
     - 0 (router)
     - SIGNOFF FAIL on electrical: 29 slew pins (0.3298 ns, crossbar
       BUFx5 into 38 loads); flat scan hold at SS -0.1 ps; see
       release_2.0.rst
   * - Release 2.1 run, slice, commit 4ed2ea0
     - sign-off
     - +13.2 (sign-off)
     - 0
     - +5.1 (FF)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF PASS, 28 checks, every figure equal to Release 2.0's;
       see release_2.1_first.rst
   * - Release 2.1 run, top, commit 4ed2ea0
     - drive stage
     - -18.1 before the drive stage (flow's form)
     - not read
     - +8.0 (FF, flow's form)
     - not read
     - stopped on DRT-1231
     - build failed; sign-off, checks, hand-off and --release not run;
       see release_2.1_first.rst
   * - Release 2.1 database resumed from its ECO with commit 8359688, top, 8 threads
     - sign-off
     - +16.2 (sign-off)
     - 0
     - +4.7 (FF, scan mode)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF PASS, 30 checks, signed off from the Release 2.1 clone
       (asc_top_resumed_2.1_signoff.txt); from main's checkout 28 passed,
       levels and record failed (no slice run beside it); flat check
       passes; data slew 0.314 ns; resumed outside make, not a release;
       see release_2.1_first.rst
   * - Second starting point: commit 4ed2ea0's top, route at 4 threads
     - sign-off
     - +16.8 (sign-off)
     - 0
     - +4.6 (FF, scan mode)
     - not read
     - 0 (router and sign-off)
     - 28 checks passed, levels and record failed as above; data slew
       0.3096 ns; see release_2.1_first.rst
   * - PLL control region, third form, branch pll-fence3, 4 threads
     - drive stage
     - -2.7 before the ECO (flow's form)
     - not read
     - +3.0 (FF, before the ECO)
     - not read
     - drive stage stopped on DRT-1231 with the earlier recovery
     - not signed off; see release_2.1_first.rst
   * - the same, drive stage onward again on main a3154b5 (branch
       pll-fence3 cd1ad3d), 4 threads
     - sign-off
     - -1.1 (sign-off, one crossbar endpoint,
       ``u_xbar/g_queue[0].u_queue/head_banks[12]``)
     - -1.1
     - +6.0 (FF, scan mode)
     - not read
     - 0 (router and sign-off); drive and pad each stopped once on
       DRT-1231 and recovered in a fresh session
     - SIGNOFF FAIL: slack, and levels and record (no slice run beside
       it); data slew 0.2897 ns; see release_2.1.rst
   * - Release 2.1 second attempt, slice, commit a3154b5
     - sign-off
     - +13.2 (sign-off)
     - 0
     - +5.1 (FF)
     - not read
     - 0 (router and sign-off)
     - SIGNOFF PASS, 28 checks, every stage output equal to Release 2.0's
       but the GDS's dates; --release SIGNOFF PASS, 29 checks; see
       release_2.1.rst
   * - Release 2.1 second attempt, top, commit a3154b5
     - drive stage
     - -18.2 before the drive stage (flow's form)
     - not read
     - +8.3 (FF, flow's form)
     - not read
     - 0 markers, one DRT-1231 recovered
     - stage failed on make's check for unmatched objects (364 STA-0101
       lines from the new far-load query); see release_2.1.rst
   * - Release 2.1 second attempt, top, continued at commit 9772e45 on the
       same build
     - sign-off
     - +17.9 (sign-off)
     - 0
     - +3.8 (FF, scan mode)
     - not read
     - 0 (router and sign-off); drive and pad stages each stopped once on
       DRT-1231 and recovered
     - SIGNOFF PASS, 29 checks; --release SIGNOFF PASS, 30 checks; our
       checks and hand-off passed; data slew 0.2885 ns; flat insertion
       541.4 ps; see release_2.1.rst
Records
-------

* ``slice_first_place.rst``: the scan-enable buffer chain and the cell count.
* ``top_first_place.rst``: the first top floorplan and what its check found.
* ``top_second_pass.rst``: the top from floorplan to global routing.
* ``slice_clock_tree.rst``: clock gates, the tree, the trim, hold repair,
  the pins and the setup misses from the AXI ports.
* ``slice_route.rst``: why the first slice route did not end, and the fix.
* ``top_first_route.rst``: the top's first pass to GDS.
* ``asc_top_signoff.txt``: the first whole sign-off run of the top (check
  lines and failing items).
* ``second_pass.rst``: the fixes for the first sign-off's open items, the
  slice to sign-off and a trial of the top on the first slice's views.
* ``asc_top_trial_signoff.txt``: the second pass's top trial.
* ``third_pass.rst``: the forwarded core clocks, the slice's new tree and
  its sign-off, and the top of this pass.
* ``asc_slice_signoff.txt``: the whole sign-off of the third slice.
* ``fourth_pass.rst``: the causes of the drive-stage top's misses, the
  pad stage, the north scan ports, the slice's arcs not derated twice, the
  flat check's boundary nets, and the make signoff of commit 4657d61;
  ``asc_top_pass4_signoff.txt`` (the top's check lines),
  ``pass4_paths.txt`` (the top's worst paths: func setup at SS, scan and
  func hold at FF) and ``flat_timing.txt`` (our flat check) come from it.
* ``fifth_pass.rst``: the slice's scan-launch hold bound on ``axi_bvalid``,
  the clean-clone ``make signoff`` of commit 7196380, the PLL control region
  trial and the drive stage for logic cells; ``fifth_pass.txt`` and
  ``fifth_pass_drive.txt`` (every check item and own check of the
  clean-clone run and of the drive run, generated by
  ``scripts/release_figures.py``) and ``pass5_paths.txt`` (the drive run's
  worst paths of the top, generated by ``scripts/worst_paths.py``) come
  from it, and ``asc_top_pass5_signoff.txt`` (the top's SIGNOFF PASS).
* ``release_2.0.rst``: the Release 2.0 run, a ``make signoff`` of a clean
  clone of commit 3fc181b in which both levels sign off, the release runs,
  and what sign-off's notes leave out; ``release_2.0.txt`` (every check
  item and own check, generated by ``scripts/release_figures.py``) and
  ``release_2.0_paths.txt`` (the top's worst paths, generated by
  ``scripts/worst_paths.py``) come from it, and ``asc_slice_release_2.0.txt``
  and ``asc_top_release_2.0.txt`` (the check lines of each level's
  ``signoff run --release``).
* ``release_1.0.rst``: the Release 1.0 run, a ``make signoff`` of a clean
  checkout, and the ECO trials on its top; ``release_1.0.txt`` (every check
  item, generated by ``scripts/release_figures.py``) and
  ``release_paths.txt`` (worst paths at SS and FF) come from it.

Pictures: ``asc_slice_place.png`` (placed slice), ``asc_slice_grt.png``
(the slice after global routing), ``asc_slice_final.png`` (the Release
2.0 slice, supply nets hidden), ``asc_top_final.png`` (the Release 2.0
top, supply nets hidden), ``asc_top_place.png`` (first top floorplan with
the slices as blocks), ``asc_top_grt.png`` (the top after global routing),
``asc_slice_drop_vdd.png`` (the Release 2.0 slice's static drop on VDD,
made by ``scripts/drop_map.py``), ``pll_corner.png`` (the PLL corner of the
Release 1.0 top).
* ``rebuild_b00aa2b.rst``: the clean rebuild of b00aa2b on another machine,
  whose top stopped in the drive stage on DRT-1231.
* ``release_2.1_first.rst``: the first Release 2.1 run (clean clone of
  4ed2ea0), its failure at the top's drive stage, the fresh-session
  recovery resumed on its database, the second starting point, the fanout
  bound, the PLL control region's third form; ``release_2.1_stages.txt``
  (stage digests against Release 2.0, by scripts/stage_record.py) and
  ``release_2.1_fanout.txt`` (fanout and slew, by scripts/fanout_slew.tcl).
* ``release_2.1.rst``: the second Release 2.1 run (clean clone of a3154b5,
  continued at 9772e45), the drive stage's new selection, the injected
  stops in the ECO routes, the PLL control region's third form to
  sign-off; ``release_2.1_stages_2.txt`` (its stage digests against
  Release 2.0) and ``release_2.1_fanout_2.txt`` (fanout and slew after its
  drive stage); ``release_2.1.txt`` (every check item of its continued
  part, by scripts/release_figures.py); ``asc_slice_release_2.1.txt`` and
  ``asc_top_release_2.1.txt`` (check lines of its two ``--release`` runs);
  ``asc_top_final_2.1.png`` (its top after routing).
* ``mutants_2.1.rst``: the bench's new checks and each survivor's outcome;
  ``assertions_2.1.rst``: the RTL assertions tried and why they are left
  out.
* ``asc_top_resumed_2.1_signoff.txt``: the check lines of the resumed
  Release 2.1 top's sign-off.
* ``release_2.2.rst``: the Release 2.2 run of the RTL repairs (clean clone
  of b88376a, signed off at 0205eff on the same build), the tests of the
  repairs before and after, the flat AXI setup miss; ``release_2.2.txt``
  (every check item, by scripts/release_figures.py);
  ``asc_slice_release_2.2.txt`` and ``asc_top_release_2.2.txt`` (check
  lines of the two ``--release`` runs); ``asc_top_final_2.2.png`` and ``asc_slice_final_2.2.png`` (its
  layouts after routing, reduced to 64 and 32 colours).
* ``release_2.3.rst``: the Release 2.3 run (clean clone on a copy of the
  Release 2.2 run's build, top again from its ECO stage at 40cdade and
  from its pad stage at b850824), the cause of the flat AXI setup miss
  and its fix, the first call's scan hold miss; ``release_2.3.txt``
  (every check item, by scripts/release_figures.py);
  ``asc_slice_release_2.3.txt`` and ``asc_top_release_2.3.txt`` (check
  lines of the two ``--release`` runs); ``asc_top_final_2.3.png`` (its top
  after routing, reduced to 64 colours).
* ``empty_build_8ee983c.rst``: the empty-build run of 8ee983c with the
  corrected views and the scan-mode false path (not a release): the
  slice's one setup miss and its cause, the top built on it, the hand-off
  recipe fault; ``asc_slice_empty_build_8ee983c.txt`` (check lines of the
  slice's sign-off).
* ``asc_slice_recovered_8ee983c.txt``: check lines of the sign-off of
  that run's slice with the ECO's setup recovery round (SIGNOFF PASS).
