# Houlton-ASC

Houlton-ASC is a ray-tracing acceleration-structure compaction engine with
its cluster PLL, in ASAP7 at 1.1 GHz. It compacts one BVH treelet of up to
4,096 node slots of 64 bytes in two passes. Four mirrored slices, each with
a 256-bit AXI4 manager port, six SRAMs and a share of the offset table, sit
around a spine that holds the lookup crossbar, the scan of slice totals,
the sequencer, the PLL control and a 32-bit AHB-Lite port.

![slice after global routing](runs/asc_slice_grt.png)

**Status: not signed off.** The slice is placed, has its clock tree and is
globally routed with timing met at SS and FF; its detailed routing has not
converged. The top is globally routed around the views of the placed slice,
18 ps short at SS. Slice figures are from commit f59c4c5, top figures from
commit 0a737fe, with the runs in `runs/` (stage stamps in parentheses).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass one | at least 1.9 slots a cycle | 4,096 / 2,111 = 1.94 | bench, test=workload |
| Pass two | at least 1.9 slots a cycle | 4,096 / 2,129 = 1.92 | bench, test=workload |
| Remote lookup | at most 13 cycles, equal for all pairs | 10 for all 64 pairs | bench, test=latency |
| Mutants | 85% of all, 70% of control | 26 of 30, 17 of 20 | signoff --only mutants |
| Coverage | 90% of lines and branches | 99.9%, 99.4% | signoff --only coverage |
| Slice cells at synthesis | 42,000 planned, 63,000 at most | 39,757 | synth-slice (26561cab) |
| Starting utilization | 53% | 53.05% | floorplan-slice (9568633f) |
| Bank channel | at most 12 um | 11.95 um | check_floorplan |
| Slice setup at SS, placed | 0 ps | +53.3 ps | place-slice (1d281731) |
| Slice setup at SS, global route | 0 ps | +7.2 ps | grt-slice (b0973797) |
| Slice hold at FF, global route | 0 ps | +1.4 ps | grt-slice (b0973797) |
| Slice clock insertion | at most 250 ps | 355 to 383 ps (missed) | cts-slice (d00d7c6f) |
| Slice clock skew | at most 40 ps | 28 ps (1st to 99th percentile) | cts-slice (d00d7c6f) |
| Global-route overflow | 0 | 0 | grt-slice (b0973797) |
| Detailed-route violations | 0 | 32,210 after the first pass, 6,340 after the second, still running | route-slice |
| Spine cells at synthesis | 32,000 planned | 24,825 | synth-top, CI run of c56cb09 |
| Top die | about 335 x 320 um | 354.2 x 326.2 um | floorplan-top |
| Top setup at SS, placed | 0 ps | -3.8 ps | place-top |
| Top setup at SS / hold at FF, global route | 0 ps | -18.3 / +10.0 ps | grt-top |
| Top clock, u_pll/CLKOUT to slice pins | at most 300 ps, 20 ps apart | 320 ps, 0.8 ps apart (missed) | cts-top |
| Clock insertion across both levels | at most 595 ps | about 663 ps at the spine registers (missed) | cts-top |
| Control outputs after reset | none unknown | none of 29 | make check-reset-x |
| IR drop, DRC, LVS, SLVT share, flat timing | see the specification | not run | |

## Closed and open

Closed in this state: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the full
RTL at size, the reference model and its cases, the top-level testbench with
twelve runs (all pass), mutants and coverage in CI, the PLL views, the SDC of
both levels, the slice flow through global routing with timing met, and our
own checks (SLVT share, top channels, scan shift, control outputs after
reset, flat timing), each seen to fail on a bad input.

Open:

- Slice detailed routing is slow: 32,210 violations after the first pass
  and 6,340 after the second, about an hour in all; later passes had not
  ended when this state landed.
- Slice clock insertion is 355 to 383 ps against the planned 250 ps, so the
  two levels together can exceed the 595 ps budget.
- Slice final database, GDS, extraction and hand-off views; the full
  sign-off of the slice and of the top.
- The top's detailed routing, final database, GDS and ECO stages are written
  and not yet through, and the top still uses views of the placed slice.
- Top clock insertion: 320 ps to the slice pins (plan 300), about 663 ps in
  all (plan 595).
- Review case S1 (no core clock output for L2) is open; see the review table.
- RTL freeze has not been declared.

## Use

    make place-slice       # synthesis, floorplan, power grid, scan swap, placement of the slice
    make grt-slice         # clock tree, trim and global routing of the slice
    make route-slice       # detailed routing (not converging yet)
    make checks            # our own checks (flow/checks.mk)
    python3 -m pytest tests
    signoff run signoff/asc_top.toml --only lock,design,bench
    bash .ci/run           # what CI runs

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout with its Python module (`PYTHON_EXE`), and the
installed `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. `build/` holds every result and is rebuilt by make from
committed files; a stage reruns when the content of its inputs changes.

CI runs the model tests and the tests of our own checks, `signoff run
--only lock,design,bench,coverage,mutants` on the top, the slice flow through placement with the floorplan and scan
check, the top's synthesis, and `signoff run --early` on both levels. A dry
run of `.ci/run` in a fresh clone of commit c56cb09 with an empty HOME passed
all 7 steps in about 19 minutes.
