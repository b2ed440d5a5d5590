Fifth pass: scan hold on the AXI bvalid inputs, and a clean-clone run
=====================================================================

The fourth pass (``make signoff`` at commit 4657d61) left the top open on
one slack item: scan-mode hold at FF missed by 5.2, 3.2, 2.0 and 0.7 ps on
the AXI ``bvalid`` inputs of slices 1, 0, 2 and 3. This pass moves the fix
into the slice and rebuilds both levels from an empty build folder.

Cause
-----

In scan mode the top launches the slices' AXI inputs from its spine
registers, which at FF reach a slice's pin about 113 ps after its ``clk``
pin, 18 ps before ``axi_aclk`` (131.4 ps): 38 ps earlier than the
functional budget's 20 ps after ``axi_aclk``. The top times scan mode with
the slice's one set of views, whose hold arcs come from the functional
paths. ``axi_bvalid`` has two paths inside the slice: a long one to the
outstanding-response count (``u_egress/outstanding``) and a short one to
the response flag (``u_egress/response_valid``). A delay cell at the top's
port delays both, and flat timing left the long path only 11.3 to 13.3 ps
of func setup; a delay cell inside the slice, on the short path alone,
costs the long path nothing.

Change
------

The slice's ECO stage (``flow/asc_slice/eco.tcl``) repairs hold with
``axi_bvalid``'s earliest arrival taken as 30 ps before ``axi_aclk``: the
top's scan launch less 12 ps for the spread between the four slices'
places. Commit 7196380.

A first form (commit 5d744ec) took the same arrival on every AXI input. Its
run was stopped: the hold repair put 569 HB4 delay cells in the AXI port
band, and the ECO's detailed route stood at about 7,300 markers after eight
passes, where the Release 1.0 ECO had routed clean in nine. The top's pad
stage pads the other AXI inputs, where func setup has room.

A ``make signoff`` of commit 7196380 in the project's checkout was cut off
when its machine stopped, during the top's build; nothing of it was kept
but the figures below, which the clean-clone run repeats exactly.

Slice
-----

``make signoff`` ran in a clean clone of commit 7196380 under the
project's folder, on an empty build folder and 8 threads, from 13:04 UTC
on 2026-12-24. The slice's stages took 65 s (synthesis), 7, 25, 5, 167
(placement), 164 (tree), 121 (global route), 1,741 (detailed route), 2,064
(ECO), 69, 6 and 111 s (views); its sign-off ran from 14:19 to 14:31.

.. list-table:: ECO stage (build/asc_slice/reports/eco.rpt)
   :header-rows: 1

   * - Item
     - Before
     - After
   * - SS setup WNS / TNS
     - -29.8 / -458.5 ps
     - -14.2 / -19.5 ps
   * - SS hold WNS
     - -37.9 ps
     - +16.7 ps
   * - FF hold WNS / TNS
     - -41.7 / -47.5 ps
     - +5.1 / 0.0 ps
   * - router markers
     - 0
     - 0
   * - cells added or resized
     -
     - 330 (12 moved)

The flow's own SS figure (-14.2 ps) uses the platform's RC per unit length;
sign-off reads +13.2 ps on the same database. The hold repair found 261
endpoints; on ``axi_bvalid`` it put two HB4 cells after the flag's AND3,
and none on the long path. Read in an OpenROAD session on the final
database and SPEF at SS (by hand, not committed): the long path from the
pin to ``u_egress/outstanding[2]`` takes 246.4 ps and keeps 29.4 ps of
slack in the slice; the flag's path at min takes 196.6 ps.

.. list-table:: axi_bvalid in the slice's views (rise / fall, ps)
   :header-rows: 1

   * - Arc
     - Fourth pass
     - This pass
   * - hold at FF
     - 98.2 / 111.0
     - 41.5 / 40.5
   * - setup at FF
     - -1.7 (rise)
     - 14.6 / 20.3
   * - setup at SS
     - not read
     - 84.9 / 87.2

At FF the padded flag path is now the longer of the two, which raises the
FF setup arc; the top's setup is judged at SS, where the long path to the
count still sets the arc.

.. list-table:: Slice sign-off (SIGNOFF PASS in both)
   :header-rows: 1

   * - Item
     - Fourth pass
     - This pass
   * - setup at SS / hold at FF
     - +6.3 / +6.8 ps
     - +13.2 / +5.1 ps
   * - clock-pin slew at TT
     - 44.8 ps
     - 43.5 ps
   * - static drop VDD / VSS
     - 0.245% / 0.229%
     - 0.245% / 0.229%
   * - power (TT, workload)
     - 33.0 mW
     - 32.97 mW
   * - checks
     - 28 pass
     - 28 pass, lock included

Top
---

The top's stages took 36 s (synthesis), 7, 132, 5, 414 (placement), 978
(tree), 131 (global route), 1,930 (detailed route), 2,057 (ECO), 795
(drive), 603 (pad), 306 (final) and 14 s (GDS), 0 router markers in each
routing stage. The pad stage found 445 endpoints under 5 ps of hold or
removal and padded all of them (scan hold at FF -3.0 ps before), with func
setup at SS +14.2 ps before and after; no ``bvalid`` input was among those
it had to leave.

.. list-table:: Top sign-off, fourth pass against the clean-clone run of 7196380
   :header-rows: 1

   * - Item
     - Fourth pass (4657d61)
     - Clean clone (7196380)
   * - func setup at SS
     - +16.6 ps
     - +14.2 ps (u_xbar read pointer to bank_req_data[484])
   * - scan hold at FF
     - -5.2 ps, 4 endpoints (AXI bvalid)
     - +4.7 ps (axi3_rdata[166])
   * - scan hold at SS / func hold at FF
     - +6.0 / +7.7 ps
     - +5.0 / +6.9 ps
   * - data slew at SS
     - 0.314 ns
     - 0.356 ns on one pin, missed (u_xbar/_09337_, an INVx1)
   * - static drop VDD / VSS / VDDA / VSSA
     - 0.90 / 1.46 / 0.35 / 0.18%
     - 0.90 / 1.46 / 0.35 / 0.18%
   * - power (TT, workload)
     - 149.8 mW
     - 149.9 mW
   * - lock
     - pass
     - pass
   * - verdict
     - OPEN, slack open
     - FAIL: electrical (one slew pin) and slack's pending row, which
       nothing failed under any more

Our own checks passed in the same run (``make checks``): flat func setup
+5.1 ps and hold +16.7 ps at SS, hold +5.1 ps at FF, insertion 542.5 ps at
SS, skew 65.7 ps, forwarded ports +2.3 to +2.8 ps at SS. The hand-off
views were written and read back.

The slew miss is an INVx1 of the crossbar that drives 100 um of wire to
slice 1's ``bank_req_row[28]`` (27.5 fF). The drive stage resized only
buffers; the flow's extraction of the drive stage's database showed 59
logic outputs over 250 ps at SS, 31 of them INVx1 cells of the crossbar's
outputs to the north slices.

PLL control region, a trial
---------------------------

The floorplan section puts the PLL control north of the PLL's pin edge; the
placer spreads its cells up to about 130 um east of the PLL, toward the
channel beside slice 0,
since the lock-gated reset (an OA21 of ``u_pll_ctrl``) fans out to all four
slices' AXI valid gating. A trial put ``u_pll_ctrl`` and
``u_ref_reset_sync`` (53 cells) in an inclusive region between the PLL's
keep-out and the south slices, in the top's placement stage. It ran as
``make signoff`` in a clone whose build held the clean run's slice and the
top's stages up to scan (equal digests), from 14:47 UTC, beside the clean
run. It was not committed to main.

.. list-table:: PLL control region against the clean run
   :header-rows: 1

   * - Item
     - Clean run (no region)
     - Region
   * - PLL control cells after placement
     - 52 cells over x 58.6 to 160.0, y 27.8 to 53.5 um
     - 53 cells in x 37.6 to 44.1, y 35.6 to 38.3 um
   * - CLKOUT to slice pins at SS (tree stage)
     - 286.3 to 287.1 ps, 4 trunk stages
     - 271.1 to 271.9 ps, 3 trunk stages
   * - top sign-off
     - FAIL: one slew pin; slack's stale pending row
     - FAIL: slack's stale pending row only (electrical passed,
       0.3194 ns worst slew)
   * - output setup at SS in sign-off (views)
     - +100.5 ps
     - +9.7 ps, rst_n to axi3_arvalid
   * - flat func setup at SS (our check)
     - +5.1 ps
     - -35.2 ps, rst_n to axi1_arvalid and axi3_arvalid (north slices)
   * - flat insertion / skew at SS
     - 542.5 / 65.7 ps
     - 515.9 / 63.9 ps

The region moves the reset's gate with the registers, some 300 um from the
north slices' AXI valid gating, and the path from ``rst_n`` through it and
through each slice to ``axiN_arvalid`` misses its bound in flat timing. The
next form keeps only the registers and the gates that drive nothing outside
the PLL control in the region, and leaves the reset's gate free; it needs
the top built again from placement (about 1 h 40 min) and was not run in
this pass. The item stays open in the README.

Drive stage for logic cells
---------------------------

The drive stage (``flow/asc_top/eco_drive.tcl``) resized buffers only:
each buffer over 200 ps of output slew at SS, and each on a failing setup
path over 80 ps. Commit 443e2af also takes each logic cell over 200 ps to
the smallest drive of its own family (the same name but for the drive,
same Vt, never a barred cell) that is at least three times its own, or the
family's largest.

It ran as ``make signoff`` in a clone with the same flow files, whose build
held the clean run's stages up to the top's ECO (equal digests), from 17:33
to 18:37 UTC; the drive, pad, final and GDS stages, both sign-offs, our
checks and the hand-off ran again. It is not a clean-clone run. Every
check item is in ``fifth_pass_drive.txt`` and the top's worst paths in
``pass5_paths.txt``.

.. list-table:: Drive stage, clean run against this form
   :header-rows: 1

   * - Item
     - Clean run (buffers only)
     - Logic cells too
   * - cells resized (reports/eco_drive.rpt)
     - 255 buffers
     - 349, 94 of them logic cells; 716 nets routed again, 0 markers
   * - logic outputs over 250 ps at SS (flow's extraction)
     - 59, worst 355.7 ps
     - 10, worst 289.6 ps
   * - pad stage
     - 445 pads, func setup +14.2 ps
     - 424 pads, func setup +14.8 ps
   * - sign-off data slew at SS
     - 0.356 ns, 1 pin over
     - 0.298 ns, none over
   * - sign-off func setup at SS
     - +14.2 ps
     - +14.8 ps
   * - sign-off scan hold at FF / SS
     - +4.7 / +5.0 ps
     - +4.4 / +6.2 ps
   * - sign-off func hold at FF
     - +6.9 ps
     - +6.9 ps
   * - flat setup / insertion / skew SS, FF (our check)
     - +5.1 ps / 542.5 ps / 65.7, 77.3 ps
     - +5.1 ps / 542.4 ps / 65.6, 76.4 ps
   * - top sign-off
     - FAIL: electrical, and the stale pending row
     - FAIL on the stale pending row alone (``asc_top:slack:*``, which the
       run's checkout still held); 28 checks pass

The slice's sign-off in the same run read SIGNOFF PASS again (28 checks).
With the pending list empty, as committed now, the top's sign-off of that
database was run once more on its own: it read SIGNOFF PASS, 30 checks passing and frozen, antenna, rebuilt
and faults not applicable (18:38 to 19:01 UTC, check lines in
``asc_top_pass5_signoff.txt``). Both levels have thus signed off on the
current flow, but not from one clean-clone ``make signoff``: that run is
the next step.
