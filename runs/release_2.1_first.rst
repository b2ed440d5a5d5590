Release 2.1, first run (4ed2ea0)
=================================

``make signoff`` was run in a clean clone of commit 4ed2ea0 on an empty
build folder, at 8 threads, from 05:26 to 08:53 UTC on 2026-12-25. Commit
4ed2ea0 adds to Release 2.0 the pin-access recovery of the incremental
routes, one site of padding around resized cells and hold pads, a fanout
bound of 20 for every repair of the top, a second ECO setup pass where the
first leaves a miss, and the output digests of the stages.

The run did not give a release. The slice read SIGNOFF PASS again, but the
top's drive stage stopped on a pin without access, as the rebuild of b00aa2b
on another machine had (runs/rebuild_b00aa2b.rst), and the recovery of
4ed2ea0 did not bring it through. ``signoff run --release`` was not run.
The fix is on main since, and the drive stage was run again with it on this
run's own ECO database, with the top's remaining stages and sign-off after
it (Resumed on the run's database, below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.0 (3fc181b)
     - Release 2.1 run (4ed2ea0)
   * - asc_slice sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks, every figure equal (setup +13.17 ps,
       hold +5.131 ps, 32.974 mW, slew 0.2877 ns)
   * - asc_top build
     - GDS
     - stopped in the drive stage (``make signoff: FAIL gds-top``)
   * - asc_top sign-off, our checks, hand-off
     - SIGNOFF PASS, 29 checks; passed; passed
     - not run: the top's build failed
   * - ``signoff run --release``
     - PASS at both levels
     - not run

What stopped the top
--------------------

The drive stage resized 357 cells and legalized them with one site of
padding. In the first pass of its detailed route the router stopped::

    Completing 30% with 2201 violations.
    [ERROR DRT-1231] Pin u_xbar/g_queue\[0\].u_queue/entries\[255\]$_SDFFE_PN0P_/SE does not have access point
    route recovery: u_xbar/g_queue\[0\].u_queue/entries\[255\]$_SDFFE_PN0P_/SE has no access point, round 1, cells within 1 um padded by 1 sites
    [WARNING STA-0349] instance 'u_xbar/g_queue\\[0\\].u_queue/entries\\[255\\]$_SDFFE_PN0P_' not found.
    ...
    [INFO DRT-0199]   Number of violations = 18262.

Two faults of 4ed2ea0's recovery show here. The router stops in its first
pass of routing, not in its pin access, and when it is called again in the
same session it resumes the stopped pass instead of starting over: it ran
one pass from 2,201 markers to 18,262 and ended. And the cells to pad were
handed to ``get_cells`` as one Tcl list, whose escaped names match nothing,
so the stage's check for constraints that match nothing failed it. The
injected faults that the recovery had been tried on (below) stopped the
router before it started, which hid the first fault.

The fix (flow/route_recovery.tcl, flow/asc_top/stages.mk) moves and pads
the cells as before, writes the database and ends the session with exit
code 3. Make then starts the stage's route again in a fresh session
(``ROUTE_RESUME``), six times at most. The drive and pad stages can resume;
the ECO's full route and the slice's ECO stop plainly with code 3 and the
database kept, since no stop was seen there.

Where two runs part
-------------------

Stamps now carry the digest of each stage's output, and
``scripts/stage_record.py`` sets two builds side by side
(runs/release_2.1_stages.txt against Release 2.0's build).

- asc_slice: every stage's output equals Release 2.0's except placement's.
  The two placements differ in the orientation of two flops
  (``u_egress/u_node_packer/g_word[21].word[41]`` and ``g_word[9].word[41]``,
  N and FN swapped), which ``optimize_mirroring`` sets. The clock-tree
  stage's output is equal again, and so is everything after it, to the
  final database and the views. The drive run, the PLL region trial of
  Release 2.0 and this run agree on placement, so Release 2.0's own run is
  the odd one.
- asc_top: the same inputs from placement on were built twice on this
  machine at 8 threads, by this run and by the trial below. Their
  placements differ in one cell's orientation (``u_ahb_regs/_2786_``, N
  against FN), every later output differs, and the figures of placement and
  of the clock tree are equal to the last digit.
- The GDS digests differ between any two runs, since the stream carries
  its time of writing.

So ``optimize_mirroring`` is the first stage seen to part two runs of the
same inputs on one machine. At the top its one flipped cell changed the
routed database enough that the ECO started from -23.5 ps here, -10.5 ps in
the trial and -0.3 ps in Release 2.0, which is the likeliest cause of the
-44.6 ps that the rebuild on the other machine read. It is not removed in
this release.

Second starting point
---------------------

A trial took the top from this commit's placement (8 threads, as make
does) to a detailed route at 4 threads, then ran the ECO, drive, pad and
final stages at 4 threads, and signed the top off (``signoff run`` with
``-D top=...``), beside the run. Its database differs from the run's from
placement on, as above.

.. list-table:: Routed stages from three starting points
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1 run
     - Trial, route at 4 threads
   * - ECO, SS setup WNS before / repaired estimate
     - -0.3 / +17.4 ps
     - -23.5 / +20.5 ps
     - -10.5 / +17.7 ps
   * - ECO, cells added or resized (func, scan)
     - 349, 1,263
     - 338, 992
     - 324, 1,151
   * - ECO route, scan hold SS / FF after the route (flow's form)
     - +13.1 / +6.7 ps
     - +6.8 / +7.2 ps
     - -4.7 / +8.0 ps
   * - Drive stage, cells resized, markers
     - 349, 0
     - 357, stopped on DRT-1231; resumed: 1 recovery, 0 markers
     - 353, 0
   * - Pad stage, pads
     - 424
     - 582 (resumed, below)
     - 428
   * - Top sign-off
     - SIGNOFF PASS
     - resumed: 28 checks passed, levels and record failed (below)
     - 28 checks passed; levels and record failed, as for the resumed
       database
   * - Func setup at SS, scan hold at FF (sign-off)
     - +14.8 / +4.4 ps
     - +16.2 / +4.7 ps (resumed)
     - +16.8 / +4.6 ps
   * - Data slew at SS (sign-off)
     - 0.298 ns
     - 0.314 ns (resumed)
     - 0.3096 ns (``u_xbar/_09849_/Y``)

Fanout bound
------------

Every repair of the top now works to a fanout of 20
(``set_max_fanout 20`` in flow/asc_top/setup.tcl). ``scripts/fanout_slew.tcl``
read the top at placement and after the drive stage, at SS.

.. list-table:: Highest fanout and worst data slew at the top (SS)
   :header-rows: 1

   * - Item
     - Release 2.0, placement
     - Release 2.1, placement
     - Release 2.0, after drive
     - Trial, after drive
   * - Highest-fanout signal net
     - 125 loads (``u_xbar/g_queue[3].u_queue/net4493``, one BUFx10)
     - 20 loads
     - 125 loads
     - 20 loads
   * - Signal nets over 16 / 24 / 32 loads
     - 549 / 465 / 380
     - 738 / 0 / 0
     - 555 / 470 / 380
     - 738 / 0 / 0
   * - Worst data slew at a cell pin
     - 0.359 ns (placement estimate)
     - 0.361 ns (placement estimate)
     - 0.298 ns (``u_xbar/place3727/A``)
     - 0.310 ns (``u_xbar/_09849_/Y``)
   * - Worst slew at a slice pin (no limit there)
     - 0.519 ns
     - 0.541 ns
     - 0.366 ns
     - 0.434 ns
   * - Cells placed
     - 27,318
     - 28,115
     -
     -

The bound took every net of over 20 loads apart, and the slew tail now
lies on nets of 20 loads or fewer that run long, the ``head_entry``
and ``bank_req_data`` nets of the crossbar and two AHB register nets. So
the bound did not buy slew margin: the trial's sign-off read 0.3096 ns at
SS against 0.32, and the resumed Release 2.1 database 0.314 ns. The slice's own reports show nets of up to 76 loads
behind one buffer and 0.2877 ns of slew at SS in sign-off; its flow was
not changed in this release.

Resumed on the run's database
-----------------------------

The drive stage of the fixed flow (commit 8359688) was run again on this
run's own ECO database (``9_eco.odb`` and its SPEF, copied out of the
run's build), then the pad and final stages, the GDS, the top's sign-off
with ``-D top=...`` and our flat timing check, each at 8 threads, from
08:57 UTC. The slice is this run's.

::

    resume21: 08:57:32 drive attempt 1
    route recovery: u_xbar/g_queue\[0\].u_queue/entries\[255\]$_SDFFE_PN0P_/SE has no access point, round 1, cells within 1 um padded by 1 sites
    route recovery: database for the next session in .../9_drive_resume.odb
    resume21: 09:01:42 drive attempt 1 rc 3
    resume21: 09:01:42 drive attempt 2 ROUTE_RESUME=1
    ...
    router markers            0
    pin-access recoveries     1
    recovered: u_xbar/g_queue\[0\].u_queue/entries\[255\]$_SDFFE_PN0P_/SE (round 1, 4 cells moved)

The first session stopped on the same pin as the run, at the same point,
so the stop repeats. The recovery moved four cells by at most 0.3 um, and
the second session routed the stage to 0 markers, though more slowly than
a route without a stop (16,214 markers after its first pass, 2 after its
fourteenth, 0 at the end; Release 2.0's drive stage went from 6,583 to 0 in
seven). The pad stage then put 582 hold pads on 583 endpoints and routed
them to 0 markers without a stop.

.. list-table:: The resumed top against Release 2.0
   :header-rows: 1

   * - Item
     - Release 2.0
     - Resumed Release 2.1 database
   * - Top sign-off, checks passed
     - 29 of 29 (SIGNOFF PASS)
     - SIGNOFF PASS, 30 checks, when signed off from the Release 2.1 clone
       (at commit 2054e8c), where the slice's own run of this build stands
       (runs/asc_top_resumed_2.1_signoff.txt); 28 passed with levels and
       record failed from main's checkout
   * - Func setup at SS
     - +14.8 ps
     - +16.2 ps
   * - Hold at FF, scan / func
     - +4.4 / +6.9 ps (scan SS +6.2)
     - +4.7 / +7.6 ps (scan SS +7.0)
   * - Data slew at SS
     - 0.298 ns
     - 0.314 ns (``u_xbar/place4745/A``), 6 ps inside 0.32
   * - Static drop, VDD / VSS
     - 0.90% / 1.46%
     - 0.54% / 1.27%
   * - Router markers, DRC
     - 0, pass
     - 0, pass
   * - Flat check: insertion, skew at SS / FF
     - 542.4 ps, 65.6 / 76.4 ps
     - 540.6 ps, 69.6 / 81.6 ps
   * - Flat check: func setup at SS, scan hold at SS / FF
     - +5.1 ps, +3.3 / +6.9 ps
     - +4.9 ps, +2.4 / +7.4 ps
   * - axiN_aclk against its slice's AXI registers (flat, SS)
     - +2.3 to +2.8 ps
     - +2.4 to +2.8 ps
   * - Placed cells
     - 30,435 (sign-off)
     - 31,065

In the first sign-off of the resumed top, run from main's checkout, the
levels check found no run of the slice's own beside it, and the record's
power read 17.7 mW against 149.86 mW, since without the slice's run each
slice counts only what its Liberty states (Release 2.0 counted 4 x
32.97 mW from the slice's own run). Both follow from where that sign-off
ran, not from the design. Signed off again from the Release 2.1 clone,
moved to commit 2054e8c (records and the bench changed, no stage input of
the build), where the slice's own run of this build stands, the resumed top
read SIGNOFF PASS with 30 checks, lock, levels and record included, and a
power of 149.6 mW. This is not a release: the top's drive stage and the
stages after it were run outside make, on a copy of the run's ECO
database, and no ``make signoff`` of one commit built it.

Pin-access recovery tried
-------------------------

``tests/cases/route_recovery/inject.tcl`` wraps the router on a small
routed ASAP7 block (the flow's own gcd example) so that it stops with
DRT-1231 on a flop's D pin until N recoveries are on record. With the fix,
sessions follow each other as make runs them: N = 1 routed in its second
session, N = 3 in its fourth with the rounds counted 1, 2, 3, and N = 7
ended after six recoveries with
``detailed_route: DRT-1231 on ctrl.state.out\[0\]$_DFF_P_/D after 6 recoveries``.
The real stop of this run is the better test, and it is the one in
Resumed on the run's database.

PLL control region
------------------

Three forms of a region that holds the PLL control next to the PLL have
been tried. None is on main.

.. list-table::
   :header-rows: 1

   * - Form
     - What it held
     - Outcome
   * - First (fifth pass)
     - ``u_pll_ctrl`` and ``u_ref_reset_sync``, 53 cells
     - flat setup -35.2 ps, ``rst_n`` through the lock-gated reset's gate
       to the north slices' ``axiN_arvalid``
   * - Second (Release 2.0 trial, branch pll-fence2, since lost with its
       checkout)
     - the cells whose outputs reach only the PLL control and the PLL,
       the reset's gate free
     - flat insertion 517.8 ps, CLKOUT to the slice pins 271 ps; sign-off
       failed 29 crossbar slew pins (one BUFx5 into 38 loads) and our flat
       scan hold at SS by 0.1 ps
   * - Third (this release, branch pll-fence3)
     - as the second, in the band over the PLL's pin edge (x 2.2 to 59.0,
       y 35.3 to 43.2 um), on the fanout bound; hold pads keep 10 ps on
       paths from a port
     - 48 cells in x 13.4 to 58.4 um, y 35.4 to 38.1 um after placement;
       CLKOUT to the slice pins 270.4 to 271.2 ps before the tree's repair
       (3 trunk stages); its detailed route was killed by the kernel's
       out-of-memory killer beside this run and run again; its ECO started
       from -2.7 ps; its drive stage, on the earlier recovery, stopped on
       DRT-1231 too and was still routing when this record was written, so
       it has no sign-off

The third form's change to the flow, against commit 4ed2ea0, is kept as
``runs/pll_fence3.patch`` (``git diff`` of its branch), since branch
pll-fence2 was lost with its checkout.

On main the PLL control stands beside the spine, about 125 um east of the
PLL's pins. The specification's floorplan section now says so, and why the
PLL's pins keep their timing there.

What failed or went unchecked
-----------------------------

- The Release 2.1 run failed at the top's drive stage. No release was
  made, and Release 2.0 stays the signed-off release. The resumed database
  signs off (30 checks) but was not built by one ``make signoff``.
- The fix of the recovery was tried on this run's stop and on injected
  stops, not in a clean ``make signoff``. The PLL region trial's drive
  stage, on the earlier recovery, stopped on DRT-1231 as well, so the stop
  came in two of the four top builds made here.
- ``optimize_mirroring`` parts two runs of the same inputs; not removed.
- The fanout bound gave no slew margin at the top (0.3096 ns in the trial,
  0.314 ns on the resumed database, against 0.32).
- The hand-off changes (Liberty copies for the read-back, derate lines in
  the top's mode SDCs) came after 4ed2ea0 and were tried on Release 2.0's
  build only (Hand-off views, Read-back against sign-off).
- The bench's new checks came after 4ed2ea0, so this run's sign-off used
  the earlier bench. Their results are in runs/mutants_2.1.rst.
