# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![top after routing](runs/asc_top_final.png)

**Status: not signed off.** The second pass took the slice from synthesis
to a routed, filled and streamed database with sign-off run on it, and took
a trial of the top's own fixes to GDS and sign-off on the first slice's
views. Neither level passes. Open items are listed below and in
`signoff/pending`. RTL changed after the freeze for four sign-off items
(see RTL freeze).

Figures come from these runs (`runs/second_pass.rst`; stage stamps there):

- slice: commit 42d5040 with the router pass limits of the commit that
  adds the record, make from synthesis through detailed routing; the ECO
  stage failed (one router marker, setup lost to a hold cell), and final,
  GDS and sign-off were run by hand on its database
  (`runs/asc_slice_signoff.txt`). Its views were not written.
- top: the same commits, make in a trial folder on copies of the first
  slice's views and GDS, 6 threads (`runs/asc_top_trial_signoff.txt`;
  bench, coverage, mutants, drc and levels left out of that run).
- bench, coverage and mutants: commit 49a58f4 (signoff `--only`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,111 = 1.94 | bench, test=workload |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,129 = 1.92 | bench, test=workload |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs | bench, test=latency |
| Mutants, top draw | 85% of all, 70% of control | 27 of 30, 17 of 20 | signoff top --only mutants |
| Mutants, slice draw | 85% of all, 70% of control | 26 of 30, 17 of 20 | signoff slice, mutants |
| Coverage | 90% of lines and branches | 99.9%, 99.4% (first pass) | signoff --only coverage |
| Slice cells at synthesis | 42,000 planned, 63,000 at most | 39,522 | synth-slice (63e998c4) |
| Starting utilization | 53% | 52.90% | floorplan-slice (5006269a) |
| Slice setup at SS | 0 ps | -63.0 ps, 668 endpoints (missed) | signoff slice |
| Slice hold, recovery, removal, every corner and mode | 0 ps | pass, hold +5.3 ps | signoff slice |
| Slice detailed routing | 0 violations | sign-off's routing check passes; the router's own report keeps 1 marker | drt-slice (d783ebf4), signoff slice |
| Slice DRC, LVS | no marker beyond a stock block's | pass | signoff slice |
| Slice RTL proof | equal | passes; 136 SRAM data points rest on 20,000 random cycles | signoff slice, rtl |
| Slice clock insertion | at most 250 ps | 306 to 378 ps after the trim (missed) | cts-slice (7a6aa0bb) |
| Slice clock-pin slew at TT | at most 60 ps | 111.2 ps on 2 pins (missed) | signoff slice, clocks |
| Slice static drop | at most 0.4% | 0.427% VDD (missed), VSS passes | signoff slice, ir |
| Slice power | | 30.3 mW (TT, workload run) | signoff slice, power |
| Spine cells at synthesis | 32,000 planned | 24,926 | synth-top (trial) |
| Top die | about 335 x 320 um | 354.2 x 328.3 um | floorplan-top |
| CLKOUT to slice pins | at most 300 ps, 20 ps apart | 270 to 281 ps, 10.9 ps apart | final-top (trial) |
| Top setup at SS, func | 0 ps | -63.0 ps (missed) | signoff top (trial) |
| Top hold in scan mode | 0 ps | -2.7 ps at SS, -0.2 ps at FF (first pass: -399 ps) | signoff top (trial) |
| Top port skew in scan mode | at most 0.5 ns | passes (first pass: 0.66 ns) | signoff top (trial), clocks |
| Top gate-level runs | all pass | pass | signoff top (trial), gatesim |
| Top power | | 139.3 mW, the slices at 30.3 mW each | signoff top (trial), power |
| Top static drop | at most 1.6% | passes on all four supplies, fed over the M9 pin shapes under each bump | signoff top (trial), ir |
| Slice sign-off | SIGNOFF PASS | FAIL: 16 checks pass, 4 open (slack, clocks, electrical, ir), 4 fail only on pending rows now removed | signoff slice |
| Top sign-off | SIGNOFF PASS | not run on this slice; trial: 17 pass, 2 open (slack, electrical) | signoff top (trial) |

## Closed and open

Closed in this state: the specification, the interface, the review table,
the full RTL at size, the reference model and its cases, the testbench
(twelve runs, both levels), mutants of both draws and coverage, the PLL
views, the SDC of both levels, both flows as make stages, and our own
checks (SLVT share, top floorplan, scan shift, control outputs after reset,
flat timing), each seen to fail on a bad input.

Fixed in this pass and passing in sign-off: the slice's routing, DRC and LVS
(the ECO writes its database before extraction), the slice's RTL proof
(ARLEN bit 0 and the start-address registers), slice hold and scan removal,
the slice's mutants, and in the top trial the gate-level runs (AXI outputs
gated by the raw reset as well), the unconstrained tied outputs (tie cells
at the top), scan-mode port skew and crossing holds (scan clock balance
chains), and test_mode's slew.

Open (each in `signoff/pending` with its figure):

- Slice setup -63.0 ps at SS: the ECO's hold pass, allowed to break setup,
  put a delay cell at the root of the rewriter's phase select. The flag is
  taken off in both ECO scripts. An ECO rerun by hand without it read -6.3
  ps at SS in the flow's SDC, with 2 router markers; sign-off was not run
  on it (`runs/second_pass.rst`).
- Slice static drop 0.427% on VDD with M5 straps at 2.7 um (0.49% at
  5.4 um). The denser grid costs the router: one marker between a VDD and
  a VSS via stack in the west port band stays in the router's own report.
- Slice clock-pin slew on 2 pins and data slew on 10 pins of the node
  packer.
- Clock insertion 306 to 378 ps in the slice against the planned 250, so
  flat insertion stays over 595 ps; flat timing was not rerun this pass.
- Top: func setup -63.0 ps on AXI inputs into the slices and slice scan
  outputs after the ECO's scan-mode pass added hold cells on port paths;
  slew on 61 pins of the total scan. The top has not been built or signed
  off on this pass's slice: the next make rebuilds the slice from its ECO
  and then the whole top.
- Review case S1 (no core clock output for L2) is open; see the review
  table.

## RTL freeze

RTL freeze was declared at commit f59c4c5. Commit 42d5040 changed the RTL
after it, each change for a failed sign-off item: ARLEN bit 0 as a
constant (rtl), the start-address registers cut to the bits the packers
read (rtl), AXI VALID and READY gated by the raw reset input (gate-level
runs), and the fixed AXI fields tied at the top (constrained). The bench
passes on it at both levels. The freeze now stands at 42d5040.

## Use

    make place-slice       # synthesis, floorplan, power grid, scan swap, placement of the slice
    make grt-slice         # clock tree, trim and global routing of the slice
    make route-slice       # detailed routing
    make views-slice       # ECO, fill, extraction, GDS and the hand-off views
    make gds-top           # the top from synthesis to GDS on the slice's views
    make handoff           # hand-off views of both levels and the PLL, each read back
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
clone of commit 99910ba with an empty HOME passed all 7 steps in about 20
minutes, beside other runs on the machine.
