# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![top after routing, clock nets shown](runs/asc_top_final.png)

**Status: the slice is signed off, the top is not.** Release 1.0 is one
`make signoff` of a clean checkout of commit 827e583 on an empty build
(2026-12-23 22:37 to 2026-12-24 02:09 UTC, `runs/release_1.0.rst`). In it
`asc_slice` reads SIGNOFF PASS and `asc_top` SIGNOFF OPEN, with slack and
electrical open. Our flat-timing check fails on the forwarded ports and on
flat slack. Every miss is in `signoff/pending` with its figure and cause.
Every figure below comes from that run unless its row says otherwise.
After the release, a drive stage (commit 30d0468, `make drive-top`) was
added and run under make on the release's top from its ECO on: it closes
electrical and brings func setup to -8.8 ps; that top reads SIGNOFF OPEN
with 29 checks passing and slack alone open ("drive run" below,
`runs/release_1.0.rst`, `runs/asc_top_drive_signoff.txt`).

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
| Slice sign-off | SIGNOFF PASS | PASS, 27 checks | slice sign-off |
| Spine cells at synthesis | 32,000 planned | 24,926 | synth-top f3b79294 |
| Top die area | at most 116,305 um2 | 116,304 um2, 354.240 x 328.320 um | top sign-off, goals |
| CLKOUT to slice pins (SS) | at most 300 ps, 20 ps apart | 286.3 to 287.1 ps, 0.8 ps apart | cts-top 078ad4cb |
| Flat clock insertion, both levels (SS) | at most 595 ps | 530.8 ps | make checks, flat timing |
| Flat clock skew, forwarded ports included (SS / FF) | at most 100 ps | 75.7 / 61.7 ps | make checks, flat timing |
| axiN_aclk against its slice's AXI registers | within 10 ps | 6.8 ps early in the flow; 31.4 ps early at SS, 19.7 ps at FF flat (missed) | cts-top, flat timing |
| Flat AXI setup at SS, hold at FF | 0 ps | setup +27.1 to +30.0 ps, hold +43.4 to +48.0 ps | flat timing |
| Top setup at SS, func | 0 ps | -32.4 ps on scan_in[3] into slice 1, -14.4 ps on slice 3's scan outputs (missed); -8.8 and -13.4 ps with the drive stage | top sign-off, slack; drive run |
| Top hold in scan mode | 0 ps | -6.1 ps at FF on 306 AXI inputs, -2.0 ps at SS (missed); -5.7 ps on 277 and -1.0 ps with the drive stage | top sign-off, slack; drive run |
| Top data slew at SS | at most 0.32 ns | 0.418 ns on 61 total-scan outputs (missed); passes with the drive stage | top sign-off, electrical; drive run |
| Top static drop, VDD / VSS / VDDA / VSSA | at most 1.6% | 0.90% / 1.46% / 0.35% / 0.18% | top sign-off, ir |
| Top power | | 149.7 mW (TT, workload run) | top sign-off, power |
| Top routing, DRC, LVS, clocks, gate-level runs, levels | pass | pass, 0 router markers | top sign-off |
| Top sign-off | SIGNOFF PASS | OPEN, 26 checks pass | top sign-off |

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
outputs after reset, flat timing), each seen to fail on a bad input.

Open, each in `signoff/pending`:

- Top func setup, -32.4 ps at SS in the release and -8.8 ps after the
  drive stage, on a scan input into slice 1 under the 450 ps budget that
  scan ports keep in func mode. Slice 3's scan outputs miss by 13.4 ps.
- Top scan hold, -6.1 ps at FF on 306 AXI inputs into the slices (-5.7 ps
  on 277 after the drive stage). In scan
  mode they count from a spine register at the scan clock's mean, about
  80 ps before the slices' registers at FF with derates, though the two are
  balanced at SS. Hold cells on these wires cost func setup. Three ECO
  forms were tried: hold cells held off nets under 40 ps of func slack
  (third pass, func setup -70.1 ps), the same in this release (-32.4 ps,
  hold -6.1 ps), and hold cells kept only within each driver's func slack
  (trial after the release, -47.0 ps and -33.8 ps). The next step is the
  capture side, a larger hold bound on the slice's AXI inputs so that the
  slice takes the delay inside.
- Top slew, 0.418 ns on 61 total-scan outputs in the release. Each is a
  BUFx2 that drives the same configuration input of all four slices
  (64 fF), which the ECO's repair does not reach. The drive stage resizes
  them and electrical passes; the release itself is not rebuilt with it.
- Forwarded ports in flat timing, 31.4 ps early at SS (limit 10). The flow
  balances them on the slice's views and reads 6.8 ps. The cause of the
  25 ps gap between the views and flat timing was not found; the slice's
  own lead reads 39.5 ps in its views and 51.7 ps flat. It does not come
  from the clock's input slew or from the set of AXI registers, both of
  which were measured on the release's slice.
- The PLL's control registers stand about 130 um east of the PLL, not north
  of its pin edge as the floorplan section says (integration notes).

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
    make gds-top           # the top from synthesis to GDS on the slice's views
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
1 h 34 min more to its GDS in the release run.

CI runs the model tests and the tests of our own checks, `signoff run
--only lock,design,bench,coverage,mutants` on the top, the slice flow
through placement with the floorplan and scan check, the top's synthesis,
and `signoff run --early` on both levels. A dry run of `.ci/run` in a fresh
clone of commit 827e583 with an empty HOME passed all 7 steps in about 18
minutes, beside the release run.
