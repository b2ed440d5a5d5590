# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![top after routing](runs/asc_top_final.png)

**Status: not signed off.** Both levels have been taken the whole way once:
scan, clock trees, detailed routing with no router violations, ECO, fill,
extraction, GDS and hand-off views, and `signoff run` in every mode and
corner on each. Neither passes: the open items are listed below and in
`signoff/pending`. RTL freeze is declared at commit f59c4c5.

Figures come from these runs (stage stamps in parentheses; `runs/` holds
the records):

- slice: commit 81c0e1f through detailed routing, its ECO script as
  committed in 8839ffc before the write-order fix (eco de3fe183, final
  802a3c3f, GDS 232b9ac0, views 088ae960); sign-off at commit 8839ffc with
  the entries of that commit (`runs/asc_slice_signoff.txt`)
- top: commit 8839ffc on those slice views (floorplan 82a2ba43 to GDS
  3f232a57, `runs/top_first_route.rst`); sign-off at commit f07060f
  (`runs/asc_top_signoff.txt`)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,111 = 1.94 | bench, test=workload |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,129 = 1.92 | bench, test=workload |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs | bench, test=latency |
| Mutants, top draw | 85% of all, 70% of control | 26 of 30, 17 of 20 | signoff top --only mutants (CI) |
| Mutants, slice draw | 85% of all | 24 of 30 (missed) | signoff slice |
| Coverage | 90% of lines and branches | 99.9%, 99.4% | signoff --only coverage |
| Slice cells at synthesis | 42,000 planned, 63,000 at most | 39,757 | synth-slice (26561cab) |
| Starting utilization | 53% | 53.05% | floorplan-slice (9568633f), check-top-floorplan |
| Channels and strips | at most 12 um | 2.16 stacked, 10.06 to the spine, 10.37 and 10.80 to the edges | check-top-floorplan |
| Slice setup at SS | 0 ps | +10.7 ps (sign-off) | signoff slice |
| Slice hold, every corner | 0 ps | -19.9 ps at FF, 12 endpoints (missed) | signoff slice |
| Slice removal in scan | 0 ps | -33.6 ps at SS on rst_n (missed) | signoff slice |
| Slice detailed routing | 0 violations | 0 after 8 passes, 2,084 s | route-slice (6099fc12) |
| Slice clock insertion | at most 250 ps | 319 to 389 ps after the trim (missed) | cts-slice (da0bbca6) |
| Slice clock-pin slew at TT | at most 60 ps | 130.8 ps on 80 pins (missed) | signoff slice, clocks |
| Slice static drop | at most 0.4% | 0.49% VDD, 0.42% VSS (missed) | signoff slice, ir |
| Slice power | | 30.3 mW (TT, workload run) | signoff slice, power |
| SLVT share | at most 28% of cells | 10.6% slice, 21.5% top, 12.1% in all | check-slvt |
| Spine cells at synthesis | 32,000 planned | 24,825 | synth-top |
| Top die | about 335 x 320 um | 354.2 x 328.3 um | floorplan-top (82a2ba43) |
| Top setup at SS / hold at FF, global route | 0 ps | +5.9 / +10.0 ps | grt-top (f9199418) |
| Top detailed routing | 0 violations | 0, 2,040 s | route-top (bd914f52) |
| Top setup at SS / hold at FF, flow SDC after the ECO | 0 ps | -24.0 / -0.6 ps | eco-top (24ff54c5) |
| CLKOUT to slice pins | at most 300 ps, 20 ps apart | 268 to 278 ps, 10.6 ps apart | final-top (102d22b3) |
| Insertion across both levels, skew | at most 595 ps, 100 ps | 618.7 ps and 119.8 ps at SS (missed); 414.8 and 68.8 ps at FF | check-flat-timing |
| Flat timing, func | 0 ps | setup -15.6 ps at SS, hold -21.7 ps at FF (missed) | check-flat-timing |
| Scan shift | every chain | 2 slice chains; 12 top chains, 47,305 flops, one lockup latch: all shift | check-scan-slice, check-scan-top |
| Control outputs after reset | none unknown | none of 29 | check-reset-x |
| Top power | | 139.1 mW, the slices at 30.3 mW each | signoff top, power |
| Top static drop | at most 1.6% | passes on VDD, VSS, VDDA and VSSA, fed over every M9 pin shape (not yet at the bumps) | signoff top, ir |
| Slice sign-off | SIGNOFF PASS | FAIL: 18 checks pass, 9 open | signoff slice |
| Top sign-off | SIGNOFF PASS | FAIL: 20 checks pass in the first run, then structure and crossings; 8 open | signoff top |

## Closed and open

Closed in this state: the specification (`doc/spec.rst`, with the top's
outline and its derivation), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the full RTL at size, the reference model
and its cases, the top-level testbench with twelve runs (all pass at both
levels), mutants and coverage in CI, the PLL views, the SDC of both levels,
both flows from synthesis to GDS as make stages, and our own checks (SLVT
share, top floorplan, scan shift, control outputs after reset, flat
timing), each seen to fail on a bad input.

Sign-off of the slice: 18 checks pass (lock, placement, grid, size,
structure, macros, design, crossings, equiv, parasitics, corners, coverage,
bench, power, gatesim, exceptions, constrained, sdc).

Open (each in `signoff/pending` with its figure):

- Slice hold at FF (-19.9 ps) and removal in scan mode (-33.6 ps on
  rst_n). The ECO's full reroute moved a clock leaf whose buffer was
  legalized 40 um from its registers; the flow times rst_n as asynchronous
  in func mode only, so nothing repairs its removal in scan mode.
- Slice clock-pin slew (130.8 ps at TT) and slew on 128 data pins: clock
  and repair buffers pushed out of the crowded west port band (84% local
  density after global routing), and no repair_design in the ECO.
- Slice routing and DRC markers: the ECO wrote its database after
  extraction, which drops the router's patches (13,575 M2 minimum-area
  faults). Both ECO scripts now write first; not yet rerun. Five M2 wires
  of the database are missing from the slice GDS (lvs), not understood yet.
- Slice static drop 0.49% against 0.4%.
- Slice RTL proof: axi_arlen[0] (a register without reset that is always 1
  when read) and six registers of the netlist without a partner.
- Slice mutants in the slice's own draw: 24 of 30.
- Clock insertion: the slice tree is 319 to 389 ps against the planned
  250. The latest registers are the bank SRAMs behind an ICGx1 that takes
  118 ps alone.
- Top, func mode: setup -21.7 ps at SS on a scan input into a slice (the
  slice's chain starts far from its scan ports after the restitch), hold
  -0.6 ps at FF, 291 pins over the slew limit (reset synchronizer and hclk
  mux select nets), 100 ports that a slice drives or reads with no buffer,
  and 100 outputs that a slice ties inside, which its view leaves without
  an arc (unconstrained).
- Top, scan mode: the crossing paths between the three trees are timed on
  clk_scan and miss hold by up to 399 ps; port skew 0.66 ns.
- Flat timing: the spine registers were balanced to the slice view's
  latest register (315.6 ps), not to its registers' mean, so flat hold
  from slice to spine misses by 21.7 ps at FF and the flat skew is 119.8
  ps at SS.
- Top gate-level simulation: every run fails from the third random start,
  an AXI VALID high at 4.1 ns while the core is in reset. The slice gates
  its AXI outputs by its synchronized reset; when the lock register starts
  at 0 the slice's reset input never falls, so in simulation its
  synchronizer keeps its random start until the core clock runs.
- Top static drop was judged with the supplies fed over every M9 pin
  shape. The review's R7 asks for the bumps as source points: the power
  grid stage writes them (`pdn_sources.toml` in its reports), and the
  sign-off configuration does not read them yet.
- DRC at both levels: V1.M2.EN.2, M2.S.6 and M3.S.6 markers (16,638 V1
  enclosures at the top) while the router's own check and sign-off's
  routing check pass at the top; cause not yet found.

Sign-off of the top: 20 checks pass (lock, placement, size, design, grid,
parasitics, bench, corners, macros, coverage, rtl, equiv, power, lvs,
exceptions, sdc, ir, routing, mutants, goals). With the entries written
from the first run, structure passes in the second whole run (`--record`)
and crossings in a run of its own (`--only crossings`), both on the same
build.
- Review case S1 (no core clock output for L2) is open; see the review
  table.

Next: spread the west port band (pins over the whole edge, fewer hold
cells at the inputs), a stronger gate for the SRAM clocks, scan chain ends
kept beside their ports, repair_design and rst_n removal in the ECO, and an
ECO route that keeps untouched wires.

## RTL freeze

RTL freeze is declared at commit f59c4c5, the last change to `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The sign-off's rtl check on the slice
(axi_arlen[0]) is such a report for the next change.

## Use

    make place-slice       # synthesis, floorplan, power grid, scan swap, placement of the slice
    make grt-slice         # clock tree, trim and global routing of the slice
    make route-slice       # detailed routing
    make views-slice       # ECO, fill, extraction, GDS and the hand-off views
    make gds-top           # the top from synthesis to GDS on the slice's views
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
clone of commit f07060f with an empty HOME passed all 7 steps in about 21
minutes, beside other runs on the machine.
