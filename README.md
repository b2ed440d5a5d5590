# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![top after routing, Release 2.3 run, supply nets hidden](runs/asc_top_final_2.3.png)

**Status: Release 2.3 (commit b850824) is signed off. Both levels read SIGNOFF PASS and every own check passes, flat timing included. It carries the RTL repairs (freeze at b88376a) and replaces Release 2.0 (commit 3fc181b), which has the four faults that the repairs mend. It was not built in one `make signoff` from an empty build (below, and Open).**

**Main has moved on since Release 2.3 and is not signed off.** The timing
views now carry the derates in their setup and hold arcs, which was the
cause of the slice view's setup gap, and the top's scan mode gives the
slices' R and B data inputs a false path (below, Since Release 2.3). An
empty-build run of 8ee983c (`runs/empty_build_8ee983c.rst`) failed the
slice's sign-off on one endpoint (setup -12.4 ps at SS) and built a top
that misses func setup; neither is a release.

The Release 2.3 run (record `runs/release_2.3.rst`, every item in
`runs/release_2.3.txt`) ran `make signoff` in a clean clone on a copy of
the Release 2.2 run's build. Make found the slice and the top up to its
detailed route unchanged by their input digests and built the top again
from its ECO stage. Its first call, at 40cdade, left one scan hold miss at
the top (-18.4 ps at FF on `axi1_wready`); the second, at b850824, ran the
top from its pad stage and ended with every step passed. `asc_slice` read
SIGNOFF PASS (28 checks, lock included) and `asc_top` SIGNOFF PASS (29
checks, lock and levels included). Our flat check reads AXI setup at SS
+18.8 to +20.2 ps, where the Release 2.2 run read -5.3 ps. The figures
below come from the Release 2.3 run where they say so, else from the
release they name.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,103 = 1.95, both images | bench, test=workload, L2 at 32 cycles each way (specification, Throughput) |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,147 = 1.91, workload image and full-size image | bench, test=workload, L2 at 32 cycles each way |
| Pass two, full-size slots, L2 at 40 cycles each way | not a goal | 4,096 / 2,162 = 1.89, below 1.9 | bench, test=workload, printed only |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs (third pass; the latency run unchanged since) | bench, test=latency |
| Mutants, top draw | 85% of all, 70% of control | 90.0%, 85.0% | Release 2.3, top sign-off, mutants |
| Mutants, slice draw | 85% of all, 70% of control | 93.3%, 90.0% | Release 2.3, slice sign-off, mutants |
| Slice cells | 42,000 planned, 63,000 at most | 39,714 at synthesis, 37,008 logic cells | Release 2.3, slice sign-off, size |
| Slice die area | at most 19,282 um2 | 19,282 um2, 141.696 x 136.080 um | slice sign-off, goals |
| Slice setup at SS / hold at FF | 0 ps | +21.7 / +7.1 ps | Release 2.3, slice sign-off |
| Slice clock-pin slew at TT | at most 60 ps | 42.7 ps | Release 2.3, slice sign-off |
| Slice clock latency, pin to registers (SS, flow) | 250 ps planned | 262.8 to 318.7 ps after the trim, mean 247.5 ps in sign-off | cts-slice 6686e2b3, Release 2.2 slice sign-off |
| Slice static drop | at most 0.4% | 0.242% on VDD, 0.292% on VSS | Release 2.3, slice sign-off, ir |
| Slice power | | 34.78 mW (TT, workload run of three jobs) | Release 2.3, slice sign-off |
| Slice routing, DRC, LVS, RTL proof, gate-level runs | pass | pass, 0 router markers | Release 2.3, slice sign-off |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks, lock included; 29 with --release | Release 2.3 |
| Spine cells at synthesis | 32,000 planned | 24,981 | Release 2.3, top sign-off, synth-top 3ab952ea |
| Top die area | at most 116,305 um2 | 116,304 um2, 354.240 x 328.320 um | top sign-off, goals |
| CLKOUT to slice pins (SS) | at most 300 ps, 20 ps apart | 285.5 to 286.2 ps, 0.7 ps apart | Release 2.2, cts-top 49dbafce |
| Flat clock insertion, both levels (SS) | at most 595 ps | 537.3 ps | Release 2.3, flat timing |
| Flat clock skew, forwarded ports included (SS / FF) | at most 100 ps | 71.5 / 81.5 ps | Release 2.3, flat timing |
| axiN_aclk against its slice's AXI registers | within 10 ps | +2.3 to +3.1 ps at SS, +0.0 to +0.5 ps at FF, flat | Release 2.3, flat timing |
| Flat AXI setup at SS, hold at FF | 0 ps | setup +18.8 to +20.2 ps (axiN_wready to a clock gate's enable in the egress), hold +48.6 to +49.6 ps | Release 2.3, flat timing (Release 2.2: setup -5.3 ps) |
| Top setup at SS, func | 0 ps | +44.6 ps | Release 2.3, top sign-off |
| Top hold in scan mode | 0 ps | +2.8 ps at FF, +5.8 ps at SS | Release 2.3, top sign-off |
| Top data slew at SS | at most 0.32 ns | 0.2975 ns | Release 2.3, top sign-off |
| Top static drop, VDD / VSS / VDDA / VSSA | at most 1.6% | 0.95% / 1.54% / 0.35% / 0.18% | Release 2.3, top sign-off |
| Top power | | 157.5 mW (TT, workload run of three jobs) | Release 2.3, top sign-off |
| Top routing, DRC, LVS, clocks, gate-level runs, levels, lock | pass | pass, 0 router markers | Release 2.3, top sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock and levels included; 30 with --release | Release 2.3 |

![slice static drop on VDD, 3 mV full scale](runs/asc_slice_drop_vdd.png)

## Since Release 2.3 (not released)

- Interface specification, AXI4 manager ports: while an AW waits for
  AWREADY, the W beats of the burst behind it can be offered before that
  burst's AWVALID (dd50731). Documents only; the RTL behaves as before.
- Timing views (6a7e708, 8ee983c): `write_timing_model` writes setup and
  hold arcs from nominal delays while it derates delay arcs. Each view of
  the slice, and each of the top's hand-off views, is now written after a
  nominal session, and `scripts/view_derates.tcl` adds each input's derate
  share to its arcs (`doc/handoff.rst`, Derates in setup and hold arcs).
  On the Release 2.3 slice the shares reached 36.0 ps for setup at SS and
  14.9 ps for hold at FF. `tests/test_view_derates.py` checks the edit and
  its three failures.
- Top SDC, scan mode (6a7e708): a false path from the slices' R and B data
  inputs, which reach only scan flops' D pins in shift mode. Our flat check
  reads the SDC without it and fails if any of them has a timed path (seen
  to fail on a toy SDC that names a scan input).
- Hand-off recipe fixed (78f9bbf): the empty-build run stopped at the
  top's hand-off on a shell syntax error from 6a7e708.
- Run: `runs/empty_build_8ee983c.rst`. The slice failed sign-off on one
  endpoint (setup -12.4 ps at SS, `axi_bvalid` into the egress's response
  flag, through a hold cell of the slice ECO that the new route left
  driving 10.3 fF). The top, built on that slice, failed sign-off's slack
  items: func setup at SS -43.8 ps on `axi2_rvalid` and `axi3_rvalid`,
  each with two HB4xp67 from the scan-mode hold pass, and scan hold at FF
  -26.8 ps on `axiN_wready`, which the pad stage left for want of setup
  room. Flat timing read -55.5 ps and -10.1 ps for the same two. The ECO's
  scan-mode pass put 334 cells in, against 1,086 in Release 2.3, and func
  hold at FF on the AXI inputs held 28.3 ps and better flat.
- Slice ECO setup recovery (this commit's flow): when the new route leaves
  setup at SS below zero, one more round of sizing, pin swaps and hold
  repair on the routed slice, with only the touched nets routed again. Run
  as the ECO stage on a copy of the empty-build run's slice, it took the
  flow's setup from -46.0 to -6.3 ps, and that slice's sign-off read
  SIGNOFF PASS, 28 checks, setup +27.3 ps and hold +7.9 ps
  (`runs/asc_slice_recovered_8ee983c.txt`). No top has been built on it.

## Release 2.3: the RTL repairs, signed off

- Layout as in the Release 2.2 run up to the top's detailed route, by
  input digests; the top again from its ECO stage. The RTL is unchanged
  since b88376a.
- Top ECO (40cdade): the nets from `axiN_wready` to the slices are held
  from the scan-mode hold pass. That pass had put an HB4xp67, 76 ps at SS,
  on every AXI input of the slices, and on `axiN_wready` it took flat setup
  into the egress clock gates to -5.3 ps. The slice's timing view reads
  that path about 21 ps better than flat timing, so the top's own view
  still showed +15.9 ps (`runs/release_2.3.rst`, The cause).
- Pad stage (b850824): where the cell that covers the stage's 5 ps hold
  margin has no room for func setup, a smaller one is taken if it still
  brings the endpoint to zero slack. `u_slice1/axi_wready` got HB2xp67 so.
- Verification: the tag bound that keeps a requester to eight tags out of
  the pool at a send (specification, Lookup path) is checked by
  `tests/test_tag_bound.py`, and top draw 106 is argued on it.
- Run: see the status above and `runs/release_2.3.rst`. Picture:
  `runs/asc_top_final_2.3.png`; the slice's is `runs/asc_slice_final_2.2.png`,
  the same layout. Figures in `runs/signoff.csv` come from this run's
  `--record`.
- The run used the flow's stages as they stand; no ECO script or metal
  patch of an earlier layout was dropped or needed outside the flow.

## Release 2.2 (not released): the RTL repairs

- RTL (49d471d, b88376a): the clk_ref lock register is cleared by its
  domain's reset without a clock, so a short `rst_n` pulse neither releases
  the core before the clk_ref domain nor sets LOCK_LOST; the PLL_CTRL
  request, value and acknowledge synchronizer are reset by `rst_n` alone,
  so a fabric reset leaves PLL_CTRL and a write on its way intact;
  LOOKUP_LATENCY reads 0x0F for each slice after a job without pass two;
  and the write side keeps W busy with full-size slots at a far L2 (up to
  32 bursts awaiting B, a skid register behind AW, early close while at
  most one burst awaits W). Review table row T1 gives the write-path
  decision; the specification's Throughput section gives the goals' L2
  timing, 32 cycles for a read's first beat and for a write's response.
- Bench: a test for each fault, each seen to fail on the unrepaired RTL and
  to pass on the repaired one (`runs/release_2.2.rst`, Tests of the
  repairs, gives the failing lines); the workload run adds a
  full-size image and fails below 1.9 slots a cycle; the turns check now
  catches slice draw 18 (`last_leaf` inverted), which the AW skid had
  hidden (86fbe95).
- Run: see the status above and `runs/release_2.2.rst`. Pictures:
  `runs/asc_top_final_2.2.png`, `runs/asc_slice_final_2.2.png`. Figures in
  `runs/signoff.csv` come from this run's `--record`.
- The run used the flow's stages as they stand; no ECO script or metal
  patch of an earlier layout was dropped or needed outside the flow.
- CI: a dry run of `.ci/run` in a fresh clone of 0205eff with an empty HOME
  passed all 7 steps (2,296 s of steps, at low priority beside this run).

## Release 2.1 (not released)

- Second run: commit a3154b5 by `make signoff` in a clean clone on an empty
  build, 8 threads, continued at 9772e45 on the same build after the drive
  stage failed the flow's own check (record `runs/release_2.1.rst`, stage
  digests `runs/release_2.1_stages_2.txt`, slew after the drive stage
  `runs/release_2.1_fanout_2.txt`). `asc_slice`: SIGNOFF PASS, 28 checks,
  and `--release` SIGNOFF PASS, 29 checks, figures equal to Release 2.0's.
  `asc_top`: SIGNOFF PASS, 29 checks, lock and levels included
  (func setup +17.9 ps at SS, scan hold +3.8 ps at FF, data slew 0.2885
  ns at SS, 149.6 mW); our flat check passed (insertion 541.4 ps, skew
  70.3 / 81.0 ps, scan hold at SS +0.3 ps); `--release` SIGNOFF PASS, 30
  checks (`runs/asc_top_release_2.1.txt`). Layout picture:
  `runs/asc_top_final_2.1.png`.
- Recovery: every incremental route (the top's ECO route, drive and pad
  stages, the slice's ECO) restarts in a fresh session after DRT-1231. In
  the run the top's drive stage stopped on the same pin as in the first
  run and the pad stage on a sequencer flop; each recovered in one session,
  0 router markers. Injected stops were seen to recover in the top's ECO
  route and in the slice's ECO (each ended with code 0 in its second
  session, 0 or 1 markers).
- Drive stage: it now finds the cells of generated blocks, which it passed
  over before, and counts a driver whose net slews over 250 ps at a far
  load. Worst data slew after the drive stage 0.292 ns at SS (the
  second-start trial of the first run: 0.310 ns).
- First run: commit 4ed2ea0 (`runs/release_2.1_first.rst`): the slice
  passed, the top stopped in its drive stage on DRT-1231; resumed outside
  make, that database read SIGNOFF PASS (30 checks), and a second starting
  point (route at 4 threads) passed every physical and function check.
- Seen to repeat: the slice, on this machine and on the other machine of
  the rebuild (in the second run every stage output equals Release 2.0's
  but the GDS, whose stream carries its dates). The top does not:
  `optimize_mirroring` in the placement and clock-tree stages parts two
  runs of the same inputs on this machine (at placement in the first run,
  at the clock tree in the second), and every later output differs.

## Release 2.0

- Commit 3fc181b, rebuilt by `make signoff` in a clean clone under the
  project's folder on an empty build, 8 threads, 4 h 23 min. Record:
  `runs/release_2.0.rst`, every check item in `runs/release_2.0.txt`, the
  top's worst paths in `runs/release_2.0_paths.txt`, figures in
  `runs/signoff.csv` (unchanged by the run's `--record`).
- Signed off: `asc_slice` and `asc_top` (SIGNOFF PASS), our own checks and
  the hand-off passed. `signoff run --release` passed on both levels
  (29 and 30 checks).
- Pictures of this run: `runs/asc_top_final.png`, `runs/asc_slice_final.png`
  and the slice's drop map `runs/asc_slice_drop_vdd.png`.
- To rebuild: `make signoff` from the project's root (below).

## Release 1.0

- Commit 827e583, rebuilt by `make signoff` in a clean clone on an empty
  build, 8 threads, 3 h 32 min. Record: `runs/release_1.0.rst`, every
  check item in `runs/release_1.0.txt`, worst paths in
  `runs/release_paths.txt`, figures in `runs/signoff.csv`.
- Signed off: `asc_slice` (SIGNOFF PASS).
- Open: `asc_top` (SIGNOFF OPEN on slack and electrical) and our flat
  timing. The hand-off views were written and read back
  (`doc/handoff.rst`). `signoff run --release` was not run, since the top
  does not pass.
- The clone stood outside the project's usual folder, so its lock check
  read N/A. The same commit's lock check passes in the project's checkout.
- To rebuild: `make signoff` from the project's root (below).

## Closed and open

Closed: the specification, the interface, the review table (S1 and F1 to
F3 with their tests), the full RTL at size with the forwarded core clocks,
the reference model and its cases, the testbench (twelve runs, both
levels, every L2 model on its port's forwarded clock), mutants and
coverage of both draws, the PLL views, the SDC of both levels, both flows
as make stages, `make signoff` and `make handoff`, the slice to SIGNOFF
PASS from a clean clone on an empty build, and our own checks (SLVT share,
top floorplan, scan shift, control outputs after reset, flat timing), each
seen to fail on a bad input. Every slack item of the top now passes in
sign-off (`runs/fifth_pass.rst`): the slice's ECO pads `axi_bvalid`'s short
path inside the slice against the top's scan-mode launch, which closed the
scan hold miss of the fourth pass (-5.2 ps) without costing its long path.
The fourth pass's fixes stand (`runs/fourth_pass.rst`): the slice's views
carry its derates and are not derated again, the `axi_aclk` arc is a table
over load, the north slices' scan ports are on the north edge, the pad
stage, and our flat check's joined boundary nets.

Closed in Release 2.0 (`runs/release_2.0.rst`): `make signoff` from a
clean clone gives SIGNOFF PASS at both levels and our own checks pass,
flat insertion 542.4 ps and skew 65.6 / 76.4 ps with the forwarded clocks
included; the top's data slew (0.298 ns, where the fifth pass's clean run
had one pin at 0.356 ns) closed once the drive stage resizes weak logic
cells as well as buffers.

Closed in Release 2.3 (`runs/release_2.3.rst`): the RTL repairs signed
off at both levels with our checks passing, flat AXI setup at SS +18.8 ps
and better, and the top's data slew held in a release (0.2975 ns at SS of
at most 0.32, after the drive stage's selection and fanout bound). The
items below, on main since Release 2.0, are in it:

- Hand-off views: the read-back times both levels on copies of the kit's
  SEQ Liberty without the clock gates' arc conditions, and the top's mode
  SDCs carry the slice derate lines that `write_sdc` drops. On Release 2.0's
  build no read-back figure at SS is now better than sign-off's (slice scan
  hold 16.7 ps, top func setup 14.8 ps, both equal to sign-off). Every
  difference is traced with its bound in `doc/handoff.rst`.
- Integration notes: the AXI interface table at SS and FF against each
  `axiN_aclk` at its pin (`scripts/axi_interface.tcl`), and the known AHB
  arc from `ahb_hwdata[0]` (383.7 ps at SS in the Release 2.3 run, 82% of
  the AHB budget; 314.4 ps in Release 2.0).
- Bench: write-burst and pass-one checks catch slice survivors 0, 19 and
  105 (slice draw 86.7% to 93.3%, control 85% to 90%, run with sign-off's
  mutant step on the working tree); the other ten survivors are argued in
  the specification's verification section, two of them on measurements
  (`runs/mutants_2.1.rst`). Assertions in the RTL for the bank and tag
  properties were tried and left out (`runs/assertions_2.1.rst`).
- Flow: fanout bound of 20 for every repair of the top, output digests of
  every stage (`scripts/stage_record.py`), pin-access recovery in a fresh
  session for every incremental route (the top's ECO route, drive and pad
  stages, the slice's ECO), and the drive stage's selection (cells of
  generated blocks, far-load slew). In the second Release 2.1 run, with the
  run itself continued as above.

Open:

- Release 2.3 was not built in one `make signoff` of one commit from an
  empty build. Its layout stages come from the Release 2.2 run's build by
  their input digests, and since placement and the clock tree part two runs
  of the same inputs (below), a build of b850824 from an empty folder need
  not give the same layout.
- Main after Release 2.3 is not signed off (`runs/empty_build_8ee983c.rst`).
  The empty-build slice missed setup by 12.4 ps at SS: its ECO's hold pad
  for `axi_bvalid` came to drive a long wire after the new route, and the
  ECO stage reported -46.0 ps in its own form without failing. The top
  built on it misses func setup: the ECO's scan-mode hold pass put two
  HB4xp67 on `axi2_rvalid` and `axi3_rvalid`, whose func slack was over
  the pass's 40 ps guard before it. The slice ECO's setup recovery round
  (Since Release 2.3) passed sign-off on that slice. Still to do: the pass
  leaving every slice AXI input with a scan path to the pad stage, as it
  already does for `axiN_wready`, then a top on the recovered slice.
- Release 2.3's top sign-off rests on the slice views of that release,
  which read each input's setup and hold arcs without the derates (17 to
  21 ps of setup at SS, about 10 ps of hold at FF). Our flat check, which
  passed in that run, is the figure that holds for Release 2.3. The cause
  is found and corrected on main (Since Release 2.3).
- The top's scan mode is timed with the slice's func-mode views. On real
  scan paths they can be pessimistic: on the Release 2.3 layout
  `axi1_rvalid` had 11.0 ps of scan hold at FF in flat timing and read
  6.5 ps short through the corrected views. Sign-off takes one set of
  views for a macro in every mode.
- Each view's derate share is one figure for an input, taken from its worst
  path; where an arc comes from another endpoint of the same input, the
  share is that of the worst path. The views' setup and hold arcs are
  scalar, taken at the input slew of the views session, with no driver on
  the port. In the empty-build run flat timing still read `axi3_rvalid`'s
  func setup 11.7 ps worse than sign-off through the corrected views
  (-55.5 against -43.8 ps), with an HB4xp67 driving the slice pin at 51.9
  ps of slew; how much of the 11.7 ps the slew accounts for was not
  measured.
- The bench reports a W beat offered while no AW is offered at all; a beat
  of a later burst offered while an earlier AW waits for AWREADY, which the
  interface specification rules out, is not reported.
- Top scan hold at FF is +2.8 ps (`axi1_rvalid`, which the pad stage left
  2.9 ps short of its margin for want of setup room).
- Throughput at a farther L2: at 40 cycles each way pass two of the
  full-size image takes 2,162 cycles, 1.894 slots a cycle, below the goal;
  the goals hold at the specified 32 cycles each way (1.908).
- The top's VSS static drop is 1.54% of at most 1.6% with the larger
  workload run.

- Release 2.1: neither run is one `make signoff` of one commit on an empty
  build that passes at both levels (`runs/release_2.1_first.rst`,
  `runs/release_2.1.rst`). The second run passed both levels after a continuation on its own build; one clean `make signoff` of main that passes both levels is still to be seen.
- Repeatability: `optimize_mirroring` in the placement and clock-tree
  stages of both levels parts two runs of the same inputs on one machine.
  At the top one flipped cell changed every later output, and the ECO
  started from -23.4 and -23.5 ps in the two Release 2.1 runs, -10.5 ps in
  a trial and -0.3 ps in Release 2.0. The stages after the route closed
  from each of these starting points.
- The PLL's control registers stand about 125 um east of the PLL's pins, not
  north of its pin edge as the floorplan section planned; the section says
  where they stand and why the PLL's pins keep their timing there. Three
  placement regions were tried; the third, run to sign-off on a3154b5's
  flow, failed func setup at SS by 1.1 ps on one crossbar endpoint that does
  not touch the PLL control (`runs/release_2.1.rst`, PLL control region).
  None is on main.
- Mutant survivors: ten stay argued, not caught (slice 8, 17, 97, 98; top
  10, 14, 15, 99, 102, 106). Top draw 106 (the tag-table entry of tag 9)
  cannot be caught: a requester has at most eight tags out of the pool when
  it sends, so it never picks tag 9 (specification, Lookup path). That
  bound is argued from the RTL and checked by `tests/test_tag_bound.py`
  under free grants, not proved by a tool. Slice draw 98 needs a pass-one
  write to wait in the requester's queue, so one slice's grant must come 5
  cycles late, which a four-way round robin gives only if that slice loses
  to all three others at two banks in a row. A paced crowded-bank job on a
  scratch copy of the bench made no write wait, and no test reaches it
  yet. The bench may not reach inside the design, and sign-off's mutant
  step ignores assertions.
- Sign-off's own limits of its verdict, as its notes give them: DRC on
  sampled windows, no LVS device extraction and no antenna rules in the
  kit, equivalence in function mode only (`runs/release_2.0.rst`, What
  sign-off did not cover).

## RTL freeze

RTL freeze was declared at commit f59c4c5. Commit 42d5040 changed the RTL
after it, each change for a failed sign-off item: ARLEN bit 0 as a
constant (rtl), the start-address registers cut to the bits the packers
read (rtl), AXI VALID and READY gated by the raw reset input (gate-level
runs), and the fixed AXI fields tied at the top (constrained). The bench
passes on it at both levels. Commit f5d22b4 changed it again for review
case S1: the slice's forwarded clock `axi_aclk` (its gate and enable flop)
and the top's outputs `axi0_aclk` to `axi3_aclk`. The freeze then stood at
f5d22b4. The RTL repairs changed it again, at 49d471d (the clk_ref lock
register cleared with its domain's reset, the PLL_CTRL handshake reset by
`rst_n` alone, LOOKUP_LATENCY 0x0F per slice from a job's start, up to 32
write bursts awaiting B) and at b88376a (the AW skid register and the early
close with one burst awaiting W). The freeze now stands at b88376a.

## Use

    make place-slice       # synthesis, floorplan, power grid, scan swap, placement of the slice
    make grt-slice         # clock tree, trim and global routing of the slice
    make route-slice       # detailed routing
    make views-slice       # ECO, fill, extraction, GDS and the hand-off views
    make gds-top           # the top from synthesis to GDS on the slice's views (pad-top: the hold pads)
    make handoff           # hand-off views of both levels and the PLL, each read back
    make signoff           # both levels to GDS, signoff on each, our checks, the hand-off
    make checks            # our own checks (flow/checks.mk)
    python3 -m pytest tests
    signoff run signoff/asc_slice.toml --out build/signoff/asc_slice
    signoff run signoff/asc_top.toml --out build/signoff/asc_top
    bash .ci/run           # what CI runs

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout with its Python module (`PYTHON_EXE`), and the
installed `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. `build/` holds every result and is rebuilt by make from
committed files; a stage reruns when the content of its inputs changes. The
stages run on 8 pinned threads. From an empty build, in the Release 2.0
clean clone, the slice took 1 h 41 min to its views and the top 2 h 16 min
more to its GDS (beside the slice's sign-off and a trial build at 4
threads, which slowed both), and the whole `make signoff` 4 h 23 min; the
fifth pass's clean clone took 3 h 50 min.

CI runs the model tests and the tests of our own checks, `signoff run
--only lock,design,bench,coverage,mutants` on the top, the slice flow
through placement with the floorplan and scan check, the top's synthesis,
and `signoff run --early` on both levels. A dry run of `.ci/run` in a fresh
clone of commit d586868 with an empty HOME passed all 7 steps (1,499 s of
steps), beside a slice ECO run and the empty-build run's sign-off.