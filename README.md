# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![top after routing, clock nets shown](runs/asc_top_final.png)

**Status: the slice is signed off; the top is open on one slack item.**
The latest figures come from `make signoff` at commit 4657d61 in the
project's checkout (2026-12-24, `runs/fourth_pass.rst`), whose top stages
up to the drive stage were built by make at commit dfb3ab7 with the same
inputs and whose slice stages are Release 1.0's (same inputs). It was not
a clean clone on an empty build. In it `asc_slice` reads SIGNOFF PASS and
`asc_top` SIGNOFF OPEN with 28 checks passing and slack alone open: scan
hold at FF misses by 0.7 to 5.2 ps on the four AXI `bvalid` inputs of the
slices. Our own checks all pass, flat timing included. The miss is in
`signoff/pending` with its figure and cause. Release 1.0 (commit 827e583,
clean clone, empty build) is the last release. Rows that name no run come
from Release 1.0; the slice's sign-off figures are the same in both runs.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,111 = 1.94 | bench, test=workload |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,129 = 1.92 | bench, test=workload |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs (third pass; bench unchanged since) | bench, test=latency |
| Mutants, top draw | 85% of all, 70% of control | 90.0%, 85.0% | top sign-off, mutants |
| Mutants, slice draw | 85% of all, 70% of control | 86.7%, 85.0% | slice sign-off, mutants |
| Slice cells | 42,000 planned, 63,000 at most | 39,516 at synthesis, 36,822 logic cells | slice sign-off, size |
| Slice die area | at most 19,282 um2 | 19,282 um2, 141.696 x 136.080 um | slice sign-off, goals |
| Slice setup at SS / hold at FF | 0 ps | +6.3 / +6.8 ps | slice sign-off, slack |
| Slice clock-pin slew at TT | at most 60 ps | 44.8 ps | slice sign-off, clocks |
| Slice clock latency, pin to registers (SS, flow) | 250 ps planned | 266.5 to 314.3 ps after the trim, mean 256.3 ps in sign-off | cts-slice 7ae8e9f9, slice sign-off |
| Slice static drop | at most 0.4% | 0.245% on VDD, 0.229% on VSS | slice sign-off, ir |
| Slice power | | 33.0 mW (TT, workload run) | slice sign-off, power |
| Slice routing, DRC, LVS, RTL proof, gate-level runs | pass | pass, 0 router markers | slice sign-off |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks (Release 1.0: 27, lock N/A in the clone) | fourth pass, slice sign-off |
| Spine cells at synthesis | 32,000 planned | 24,926 | synth-top f3b79294 |
| Top die area | at most 116,305 um2 | 116,304 um2, 354.240 x 328.320 um | top sign-off, goals |
| CLKOUT to slice pins (SS) | at most 300 ps, 20 ps apart | 286.3 to 287.1 ps, 0.8 ps apart | cts-top 078ad4cb |
| Flat clock insertion, both levels (SS) | at most 595 ps | 540.1 ps | fourth pass, flat timing |
| Flat clock skew, forwarded ports included (SS / FF) | at most 100 ps | 67.5 / 72.7 ps | fourth pass, flat timing |
| axiN_aclk against its slice's AXI registers | within 10 ps | +2.4 to +2.5 ps at SS, +0.8 to +0.9 ps at FF, flat (the Release 1.0 top missed by 31.4 ps) | fourth pass, flat timing |
| Flat AXI setup at SS, hold at FF | 0 ps | setup +4.0 to +11.3 ps, hold +41.7 to +42.9 ps | fourth pass, flat timing |
| Top setup at SS, func | 0 ps | +16.6 ps (Release 1.0: -32.4 ps) | fourth pass, top sign-off |
| Top hold in scan mode | 0 ps | -5.2 ps at FF on 4 AXI bvalid inputs (missed), +6.0 ps at SS (Release 1.0: -6.1 ps on 306) | fourth pass, top sign-off |
| Top data slew at SS | at most 0.32 ns | 0.314 ns (Release 1.0: 0.418 ns, missed) | fourth pass, top sign-off |
| Top static drop, VDD / VSS / VDDA / VSSA | at most 1.6% | 0.90% / 1.46% / 0.35% / 0.18% | fourth pass, top sign-off |
| Top power | | 149.8 mW (TT, workload run) | fourth pass, top sign-off |
| Top routing, DRC, LVS, clocks, electrical, gate-level runs, levels | pass | pass, 0 router markers | fourth pass, top sign-off |
| Top sign-off | SIGNOFF PASS | OPEN, 28 checks pass, slack open | fourth pass, top sign-off |

![slice static drop on VDD, 3 mV full scale](runs/asc_slice_drop_vdd.png)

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
PASS, and our own checks (SLVT share, top floorplan, scan shift, control
outputs after reset, flat timing), each seen to fail on a bad input. In
the fourth pass (`runs/fourth_pass.rst`) the top's func setup, electrical,
scan removal and scan hold at SS closed, and so did the forwarded ports,
insertion, skew and setup in flat timing:

- The slice's views carry the slice's derates, and the top's SDC no longer
  derates the slice's model cells again (sign-off takes this under
  `depth_derates`, with its reason).
- The slice's `axi_aclk` arc is a table over output load, measured at the
  pin, where one figure at the SDC's 10 fF made the flow balance the
  forwarded ports 12 ps early.
- The north slices' scan ports are on the north edge.
- A pad stage (`make pad-top`) times each mode and corner in a session of
  its own, as sign-off does, and puts a delay cell on each endpoint under
  5 ps of hold where func setup has room (633 pads).
- Our flat check joins the two halves of every net across a slice's edge
  (`scripts/stitch_spef.py`). Before, the later SPEF replaced the earlier
  on those nets and they had no wire; the check fails now on any load across
  an edge without parasitics.

Open, in `signoff/pending`:

- Top scan hold at FF, -5.2 ps on the AXI `bvalid` input of slice 1 and
  -3.2, -2.0 and -0.7 ps on those of slices 0, 2 and 3. A delay cell there
  costs func setup at SS about twice its FF delay, and flat timing leaves
  these paths only 11.3 to 13.3 ps of func setup, so no pad closes slice 1
  without breaking flat setup. The pad stage left them unpadded; two swaps
  of the port buffer were measured (HB1: -2.6 ps left; HB2: closes hold,
  but 11.4 ps of setup in the views and a flat miss). The next step is
  more func room on `bvalid` inside the slice through its input budget,
  which needs the slice built again.
- The PLL's control registers stand about 130 um east of the PLL, not north
  of its pin edge as the floorplan section says (integration notes).
- The fourth pass's figures come from a `make signoff` in the project's
  checkout that reused stages by their digests, not from a clean clone on
  an empty build.

## RTL freeze

RTL freeze was declared at commit f59c4c5. Commit 42d5040 changed the RTL
after it, each change for a failed sign-off item: ARLEN bit 0 as a
constant (rtl), the start-address registers cut to the bits the packers
read (rtl), AXI VALID and READY gated by the raw reset input (gate-level
runs), and the fixed AXI fields tied at the top (constrained). The bench
passes on it at both levels. Commit f5d22b4 changed it again for review
case S1: the slice's forwarded clock `axi_aclk` (its gate and enable flop)
and the top's outputs `axi0_aclk` to `axi3_aclk`. The freeze now stands at
f5d22b4.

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
stages run on 8 pinned threads. From an empty build, the slice took 1 h 33 min to its views and the top
1 h 34 min more to its GDS in the release run; the drive and pad stages,
added since, took 14 and 13 minutes in the fourth pass.

CI runs the model tests and the tests of our own checks, `signoff run
--only lock,design,bench,coverage,mutants` on the top, the slice flow
through placement with the floorplan and scan check, the top's synthesis,
and `signoff run --early` on both levels. A dry run of `.ci/run` in a fresh
clone of commit 4657d61 with an empty HOME passed all 7 steps; the one
before it, of commit dfb3ab7, failed the top's early sign-off on the slice
model's derates, which the configuration's `depth_derates` now covers.
