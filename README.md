# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![placed slice](runs/asc_slice_place.png)

**Status: not signed off.** Both levels are placed on a designed floorplan;
nothing is routed yet. Figures are from commit 5b637ee and the runs in
`runs/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Slice setup at SS, placed | 0 ps | +2.2 ps (estimated parasitics) | place-slice |
| Slice hold at SS, placed | 0 ps | +10.4 ps | place-slice |
| Top setup at SS, placed | 0 ps | -95.0 ps | place-top |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,112 = 1.94 | bench, test=workload |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,224 = 1.84 (missed) | bench, test=workload |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs | bench, test=latency |
| Slice cells | 42,000 planned, 63,000 at most | 82,153 (over) | synth-slice |
| Spine cells | 32,000 planned | about 20,900 | synth-top |
| Starting utilization | 53% | 53.19% | floorplan-slice |
| Bank channel | at most 12 um | 11.95 um | check_floorplan |
| Insertion, skew, IR drop, SLVT share, DRC, LVS | see the specification | not run | |

## Closed and open

Closed in this state: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the full
RTL at size, the reference model and its cases, the top-level testbench with
twelve runs, the PLL views, the SDC of both levels, and the slice flow
through placement with its floorplan and scan check.

Open:

- Bench runs `stress` and `reset_port` fail: the lookup latency monitor
  wraps above 15 cycles. Listed in `signoff/pending`.
- Pass two misses the 1.9 slots a cycle goal (1.84).
- The slice maps to about 82,000 cells, over the size bar. The outline and
  the top die (413 by 389 um) grow with it.
- Mutants are not judged while two runs fail.
- Clock tree, routing, GDS, hand-off views and the full sign-off have not
  been run at either level. RTL freeze has not been declared.
- Review case S1 (no core clock output for L2) is open; see the review table.

## Use

    make place-slice       # synthesis, floorplan, power grid, scan swap, placement of the slice
    make place-top         # the top around the slice's abstract
    python3 -m pytest tests
    signoff run signoff/asc_top.toml --only lock,design,bench
    bash .ci/run           # what CI runs

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout with its Python module (`PYTHON_EXE`), and the
installed `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. `build/` holds every result and is rebuilt by make from
committed files; a stage reruns when the content of its inputs changes.

CI runs the model tests, `signoff run --only lock,design,bench,mutants` on
the top, the slice flow through placement with the floorplan and scan
check, the top's synthesis, and `signoff run --early` on both levels.
