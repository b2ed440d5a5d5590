Second pass: fixes for the first sign-off's open items
=======================================================

The inputs are commit 42d5040 (RTL, slice grid, leaf buffers, views, top
tie cells, scan clock balance and the two-session top ECO) with the router
pass limits and the ECO retry of the commit that adds this record. The slice
ran under make from synthesis through detailed routing. Its ECO stage failed
(below), so final, GDS and sign-off were run by hand on the ECO's database
for this record, and the slice's views were not written. The top ran under
make with its build folder and the slice views pointed at copies of the
previous slice's views and GDS (those of the first pass), so its figures are
a trial of the top's own fixes and not the top of this slice.

Slice
-----

Stamps: synth 63e998c4, floorplan 5006269a, pdn c64b7c19, scan f4a8691c,
place fa3668da, cts 7a6aa0bb, grt 5c1d4c60, drt d783ebf4.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass
     - This pass
   * - synthesis
     - 39,757 cells
     - 39,522 cells (the six start-address bits and ARLEN bit 0 are gone)
   * - clock tree
     - 319 to 389 ps after the trim, 1,285 trim buffers
     - 306 to 378 ps, 1,492 trim buffers, 132 leaf buffers moved to their
       registers
   * - global route, SS setup / FF hold
     - +5.1 / +5.0 ps
     - +6.1 / -6.7 ps
   * - densest 10 um squares
     - 84%, 82%, 81%
     - 88%, 85%, 84%
   * - detailed route
     - 0 violations after 8 passes, 2,084 s
     - 1 after 30 passes (the limit), 3,064 s
   * - ECO, SS setup before / after
     - -12.7 / +7.7 ps
     - -27.9 / -63.0 ps, 1 router marker left

The router held one marker from its 28th pass in the first route and in the
ECO's: an M3 spacing or short between an ingest net and a VSS or VDD via
stack at x 5.2 to 5.3 um, y 29 to 33 um, in the AXI port band. With the M5
straps at 2.7 um each M2 rail has twice the via stacks to M5, and the west
band's pin access has the least room. The first detailed route of this pass
was stopped at its 41st pass, which took over ten minutes alone, and run
again with 30 passes at most. The ECO's two retries on the named nets left
the marker in place. Next: move the strap pair off that column of pins or
keep the straps out of the band's first rows.

The ECO's setup loss comes from its hold pass:

::

    u_rewriter/phase$_SDFF_PN0_/QN (SDFHx1)        366.8
    hold8517/Y (HB4xp67_ASAP7_75t_L)        84.1   451.0
    place3644/Y (BUFx5)            fanout 24 59.6   510.6
    u_rewriter/place3643/Y (BUFx5) fanout 60 88.2   598.8
    ...
    u_egress/u_node_packer/g_word[8].word[9]$_DFFE_PP_/D 1182.6
    slack (VIOLATED)                               -63.0

With -allow_setup_violations and 8 ps of margin the hold pass put a delay
cell at the root of the rewriter's phase select. The ECO's hold pass now
runs without that flag (both levels); not yet rerun.

Top trial
---------

Stamps (trial folder): synth 89585556, floorplan 46c7818a, pdn ce8e04f6,
scan a303126e, place 19a79121, cts fde23573, grt 32b1b34a, drt 5fe4d4fa,
eco 9d9fa7d5, final a18ce0f8, GDS aa2a2cef; 6 threads.

* Tie cells: 100 fixed AXI outputs now come from the top's own tie cells,
  one beside each pin. ``constrained`` passes.
* Scan clock balance: the clock tree stage estimated the scan-mode arrivals
  at 890.7 ps (core spine), 484.4 ps (hclk) and 171.2 ps (clk_ref) at SS,
  and put 6 HB4 stages on the hclk mux's ref_clk input and 11 ahead of the
  clk_ref flops, giving 882.2 and 927.4 ps. Scan-mode port skew, which
  missed by 0.66 ns, passes (``clocks``).
* Spine balanced to the slice's mean register latency (284.2 ps at SS from
  the first slice's final database) instead of its latest register: target
  570.6 ps from CLKOUT.
* ECO, func session: SS setup -29.6 to +21.5 ps and FF hold +3.5 to +8.1
  ps (estimate), 420 cells. Scan session: scan-mode hold -129.2 / -73.0 ps
  (SS / FF) before, +6.2 / +7.2 ps after the route, 1,288 cells. The route
  on the incremental guides ended at 0 markers.
* After the route the flow's func SDC read -58.9 ps at SS: AXI inputs into
  the slices (bvalid, behind hold cells) and slice scan outputs. The
  scan-mode pass repaired hold on port paths too, and cannot see func
  setup. Next: read its first paths before choosing how to limit it.

Sign-off of the trial (``signoff run signoff/asc_top.toml -D top=...
-D slice_views=... -D slice_gds=...``, without bench, coverage, mutants,
drc and levels; excerpt in ``asc_top_trial_signoff.txt``): 17 checks pass,
gatesim, clocks and constrained among them (they fail only because their
pending rows now name nothing). Open: slack (func setup -63.0 ps at SS on
axi1_bvalid into u_slice1, output setup -42.4 ps on scan_out[2]; scan hold
-2.7 ps at SS and -0.2 ps at FF) and electrical (61 pins over the slew
limit in the total scan, worst 0.42 ns). Static drop 0.80% on VDD and
1.88% on VSS in the flow's estimate; sign-off's ``ir`` passes at 1.6%.

ECO again without the flag
--------------------------

The slice's ECO ran once more by hand on the same routed database, with the
hold pass no longer allowed to break setup (commit 99910ba). The flow's SDC
after its route and extraction: SS setup -6.3 ps (TNS -24.1 ps), FF hold
+5.9 ps, SS hold +15.3 ps, 331 cells added or resized, and 2 markers left in
the router's own report. Final and GDS were written from it; sign-off was
not run on it before landing, so the figures above the section stay the
signed-off ones.
