# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![top after routing](runs/asc_top_final.png)

**Status: not signed off.** The third pass added the forwarded core clocks
(review S1) and rebuilt both levels under make on commit f5d22b4: the
slice from synthesis to its views, then the top on those views. The slice's
sign-off is SIGNOFF OPEN with one open check (clock-pin slew); the top's is SIGNOFF FAIL, with slack, electrical and levels open and its record and crossings failing until they were taken again (below).
Every miss is in `signoff/pending` with its figure and cause.

Figures come from these runs (`runs/third_pass.rst`, stage stamps there):

- slice: commit f5d22b4, `make views-slice`, 8 threads; sign-off whole
  with `--record` (`runs/asc_slice_signoff.txt`, `runs/signoff.csv`).
- top: commit f5d22b4 with the ECO's forwarded-clock trim of commit
  183bafe, `make gds-top` on that slice's views; the ECO run again on commit 28ffc3a after its first session stopped; its route left one router marker, so final, GDS and sign-off were run by hand (`runs/asc_top_signoff.txt`); flat timing from `make check-flat-timing` (`runs/flat_timing.txt`).
- bench, coverage and mutants: the slice's whole sign-off run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,111 = 1.94 | bench, test=workload |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,129 = 1.92 | bench, test=workload |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs | bench, test=latency |
| Mutants, top draw | 85% of all, 70% of control | 27 of 30, 17 of 20 | signoff top --only mutants (bench of this pass) |
| Mutants, slice draw | 85% of all, 70% of control | 26 of 30, 17 of 20 | signoff slice, mutants |
| Slice cells at synthesis | 42,000 planned, 63,000 at most | 39,516 | synth-slice (3d7194ee) |
| Slice die area | at most 19,282 um2 (outline at RTL freeze) | 19,282 um2, 141.696 x 136.080 um | signoff slice, goals |
| Slice setup at SS | 0 ps | +15.5 ps | signoff slice |
| Slice hold, recovery, removal, every corner and mode | 0 ps | pass, hold +6.2 ps | signoff slice |
| Slice detailed routing | 0 violations | 0 (router and sign-off) | drt-slice (9229af2a), signoff slice |
| Slice DRC, LVS, RTL proof, gate-level runs | pass | pass | signoff slice |
| Slice clock latency, pin to registers (SS, flow) | at most 250 ps | 280 to 327 ps after the trim, median 291 (missed; second pass 306 to 378) | cts-slice (05ef73d5) |
| Slice mean register latency (SS view, no driver) | | 242.6 ps (second pass 284.2) | views-slice |
| axi_aclk lead over the AXI registers' mean | about 50 ps | 48.9 ps (SS view), 39.4 ps in the flow | views-slice, cts-slice |
| Slice clock-pin slew at TT | at most 60 ps | 118.7 ps on 95 pins (missed) | signoff slice, clocks |
| Slice data slew | at most 0.32 ns | passes | signoff slice, electrical |
| Slice static drop | at most 0.4% | 0.245% on VDD, VSS passes | signoff slice, ir |
| Slice power | | 31.1 mW (TT, workload run) | signoff slice, power |
| Spine cells at synthesis | 32,000 planned | 24,926 | synth-top (f3b79294) |
| Top die area | at most 116,305 um2 (outline at RTL freeze) | 116,304 um2, 354.240 x 328.320 um | floorplan-top (5462992c) |
| CLKOUT to slice pins (SS) | at most 300 ps, 20 ps apart | 286.0 to 286.7 ps, 0.7 ps apart | cts-top (2eb56eaa) |
| Spine registers against the slice pin plus the slice's mean (SS) | balanced | target 529.4 ps, quadrant means 524.1 to 537.9 ps | cts-top |
| axiN_aclk against its slice's AXI registers (SS) | within 10 ps | +0.9 ps on the slice's views after the ECO's trim; flat -26.7 ps at SS, -14.8 ps at FF (missed) | eco-top, check-flat-timing |
| Flat clock insertion, both levels (SS) | at most 595 ps | 547.4 ps | check-flat-timing |
| Flat clock skew, both levels, forwarded ports included (SS / FF) | at most 100 ps | 82.5 / 53.9 ps | check-flat-timing |
| Flat AXI setup at SS, hold at FF | 0 ps | setup -54.8 ps on axi0 and axi1, +32 ps on axi2 and axi3 (missed); hold +44 to +47 ps | check-flat-timing |
| Top setup at SS, func | 0 ps | -70.1 ps on 4 endpoints (missed) | signoff top |
| Top hold in scan mode | 0 ps | -6.4 ps at FF on 106 endpoints (missed) | signoff top |
| Top DRC, LVS, routing, clocks, IR, gate-level runs | pass | pass | signoff top |
| Top setup / hold, global route (SS / FF) | 0 ps | -9.0 / +10.0 ps | grt-top (311b8069) |
| Top detailed routing | 0 violations | 0, 2,045 s | drt-top (b7735255) |
| Slice sign-off | SIGNOFF PASS | OPEN: 27 checks pass, clocks open | signoff slice |
| Top sign-off | SIGNOFF PASS | FAIL: 24 checks pass; slack, electrical, levels open; crossings and record failed and pass after a crossing entry and --record | signoff top |

![slice static drop on VDD, 3 mV full scale](runs/asc_slice_drop_vdd.png)

## Closed and open

Closed in this state: the specification, the interface, the review table
(S1 and F1 to F3 now with their tests), the full RTL at size with the
forwarded core clocks, the reference model and its cases, the testbench
(twelve runs, both levels, every L2 model on its port's forwarded clock),
mutants of both draws and coverage, the PLL views, the SDC of both levels,
both flows as make stages, `make signoff` and `make handoff`, and our own
checks (SLVT share, top floorplan, scan shift, control outputs after reset,
flat timing with the forwarded clocks), each seen to fail on a bad input.

Fixed in this pass and passing in the slice's sign-off: setup (the ECO's
hold pass may not spend setup), static drop (clock cells off row ends, sized
clock gates), data slew (the ECO's slew margin), and the router's marker.
The slice's clock latency fell by about 50 ps at its latest register.

Open (each in `signoff/pending` with its figure):

- Slice clock-pin slew, 95 pins at up to 118.7 ps at TT: eleven clock gates
  drive 13 to 17 registers that lie far apart, since gates were split by
  count alone. Attempts: leaf buffers at their registers (second pass, 2
  pins left), gates sized to ICGx8DC (trial, 25 pins left at 92.9 ps), and
  gates split by span as well, which is in the flow for the next run: a
  clock-tree trial gave no clock pin over 80 ps at SS (worst 62.3 ps).
- Slice clock latency 280 to 327 ps against the planned 250 ps (includes
  46 ps of the port's driving cell that the top does not see).
- Top func setup -70.1 ps at SS (AXI inputs into slice 0 and 1, slice 3's
  scan outputs): the scan-mode ECO still put hold cells on AXI input paths.
  It holds only nets of func paths under 40 ps of slack, and these had more
  before two HB4 cells. Next: hold every net on a top-level port path in that
  session, and mend the remaining scan-mode hold at the capture side.
- Top scan hold -6.4 ps at FF on 106 endpoints, and slew on 56 total-scan
  outputs that drive all four slices' pins (0.40 ns at SS).
- Forwarded ports 26.7 ps early in flat timing at SS (limit 10): the top
  balanced them to the slice view's latencies, and the views are written
  with an ideal clock input, so the slice's own lead reads 48.9 ps in the
  view and 63.3 ps flat. Next: write the views with the top's clock slew.
- The top's levels check is open while the slice is SIGNOFF OPEN.
- Release 1.0 (`make signoff` of a clean checkout) was not run, and the
  hand-off was only tried on earlier databases (`doc/handoff.rst`).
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
stages run on 8 pinned threads. From an empty build, the slice takes about
two hours to its views and the top about another two to its GDS.

CI runs the model tests and the tests of our own checks, `signoff run
--only lock,design,bench,coverage,mutants` on the top, the slice flow
through placement with the floorplan and scan check, the top's synthesis,
and `signoff run --early` on both levels. A dry run of `.ci/run` in a fresh
clone of commit 28ffc3a with an empty HOME passed 6 of 7 steps in about 20
minutes beside the flow's runs. The top's early sign-off failed: its
configuration gave the forwarded clocks no uncertainty entry. The entry was
added, and that step, run again on its own, passes; the whole dry run was
not repeated.
