Fourth pass: the top's last slack misses
========================================

The drive-stage top (commit 30d0468 on the Release 1.0 top) read SIGNOFF
OPEN with slack alone open: func setup at SS on four scan-port paths of the
north slices (-13.4 ps worst), scan-mode hold at FF on 277 AXI inputs of the
slices (-5.7 ps), removal at SS on the hclk reset synchronizer (-2.3 ps) and
scan-mode hold at SS on one AHB register (-1.0 ps). Our flat-timing check
found the forwarded ports 31.4 ps early of their AXI registers at SS.

Each figure in the first two sections comes from OpenROAD sessions on that
top's sign-off database and parasitics (one corner a session, the sign-off
form of the SDC), run by hand and not committed; the last section's come
from the make run it names.

Causes
------

.. list-table::
   :header-rows: 1

   * - Miss
     - What the paths and sessions showed
     - Cause
   * - Func setup on scan ports, -8.8 to -13.4 ps
     - All four failing paths are chains 2, 3, 6 and 7 of the north slices.
       Their slice pins lie about 250 um above the south edge, where the
       ports stood, and 77 um below the north edge. Slice 3's
       ``scan_out[1]`` read 431.5 ps from ``clk`` at the top, where the
       slice's view gives 413 ps at the same load.
     - The ports' place, and the slice's arcs derated twice: the views are
       written with the slice SDC's 5% derates, and the top's SDC derated
       every cell again, the slice's arcs included.
   * - Scan hold at FF, -5.7 ps on 277 AXI inputs
     - In scan mode these inputs count from a spine register at the scan
       clock's mean, 80 to 110 ps before the slices' registers at FF with
       derates. Their func setup at SS had 172 to 201 ps to spare. Inside
       the slice the same inputs have 42 to 53 ps of hold slack against the
       slice's own budget, so a larger hold bound there would add nothing.
     - The flow's scan-mode hold session loads SS and FF together: after
       its route it read +7.0 ps at FF and +13.8 ps at SS on the ECO's
       database (eco_route report), where sign-off, one corner a session,
       read -5.7 and -2.3 ps on the drive stage's.
   * - Removal at SS, -2.3 ps; scan hold at SS, -1.0 ps
     - ``ahb_hresetn`` into the hclk reset synchronizer, and
       ``ahb_hwrite`` into ``u_ahb_regs``; func setup has over 1 ns to spare.
     - As above: the flow's two-corner session does not show them.
   * - Forwarded ports 31.4 ps early (flat, SS)
     - In flat timing the slice's port buffer drove ``axi_aclk`` in 28.8 ps;
       the views stage measured it at 41.1 ps under the SDC's 10 fF port
       load, and the top derated that arc again by 5% (about 10 ps).
     - The view's single figure at the wrong load, and the double derate.

Changes
-------

* Top SDC: the slice's cells take no further derate (``set_timing_derate
  1.0`` on the slice's model), since its arcs carry the slice's own.
* Slice views: ``axi_aclk``'s combinational arc is a table over the model's
  output loads (1.44 to 92.16 fF), measured at the pin, in place of one
  figure at 10 fF.
* Top floorplan: the scan ports of chains 2, 3, 6 and 7 on the north edge
  above the spine (floorplan-top 52bfbe68: 138 pins south, 8 north).
* Top flow: a pad stage (``make pad-top``, ``flow/asc_top/eco_pad.tcl``)
  between the drive stage and the final one. Three sessions time scan at FF,
  scan at SS and func at FF, one corner each with the sign-off form of the
  SDC, and list every endpoint under 5 ps of hold or removal slack. An edit
  session times func at SS and puts one delay cell (HB1 to HB4, by the
  shortfall) in front of each such endpoint, driving it alone, where func
  setup has room for 2.5 times the cell's FF delay and 30 ps. Only the pads
  move; their nets and the nets they split are routed again. The three
  sessions then time the result.

Trials on the drive-stage top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Func setup SS
     - Func hold FF
     - Scan hold SS
     - Scan hold FF
   * - as signed off
     - -13.4 (TNS -38.4)
     - +6.7
     - -2.3
     - -5.7 (277 endpoints)
   * - slice's arcs not derated again (sign-off parasitics)
     - -8.8 (TNS -8.8), scan_in[3] only
     - +6.7
     - -2.3
     - -5.7
   * - pad stage on the drive database (flow's parasitics): 689 HB1
       cells, 0 router markers
     - -8.8
     - +6.7
     - +5.8
     - +1.3 (4 AXI ``bvalid`` inputs unpadded, 43 to 45 ps of setup)

The pad trial was not carried to GDS or signed off; it ran on a copy of the
drive-stage build with the first form of the script, whose report misnamed
the pads' new nets (``insert_buffer`` appends a number to the name it is
given). The committed script reads each new net from the pad's output.

This pass's run
---------------

Three ``make signoff`` runs in the project's checkout, on 8 threads. The
slice's stages were unchanged from Release 1.0 (stamps synth 3d7194ee to
gds 5c7696bb); its views stage ran again (views c09fbe74) for the new
``axi_aclk`` arc.

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
     - Result
   * - commit dfb3ab7, 05:15 UTC
     - views, slice sign-off, the top from floorplan to drive (floorplan
       52bfbe68, place c1131db8, cts 16f6a57f, grt 9b42aacf, drt 919890e1,
       eco cedc6646, drive d22da9b8; 0 router markers)
     - slice SIGNOFF PASS, 28 checks; the pad stage stopped on its own
       check of the pad's name (``insert_buffer`` appends a number to it)
   * - commit b01f065, 07:11 UTC
     - the pad stage again
     - stopped: a pad under ``u_hclk_reset_sync`` carries that prefix
   * - commit 4657d61, 07:18 to 07:56 UTC
     - slice sign-off, pad 2dcdf6d4, final e4d84236, GDS 98aa20ed, top
       sign-off, own checks, hand-off
     - slice SIGNOFF PASS (28 checks); top SIGNOFF OPEN, 28 checks pass,
       slack alone open; own checks pass; hand-off done

The first run's top sign-off started on the earlier build's stamps after
the pad stage failed and was stopped by hand; ``flow/signoff.sh`` now signs
off the top only when the same run built it. The stages up to drive, built
at dfb3ab7, have the same inputs at 4657d61 (the later commits changed only
the pad stage, the sign-off script, the configuration and our checks), so
the third run reused them by their digests.

Pad stage (reports/eco_pad.rpt): 638 endpoints under 5 ps, 633 HB1 pads,
1,266 nets routed again, 0 router markers, func setup at SS +16.7 ps before
and +16.6 ps after. Its own measures after the pads: scan hold at SS +6.0
ps, at FF -5.2 ps on the four AXI ``bvalid`` inputs it left (35 to 36 ps of
func setup, under the 67.5 ps it asked of an HB1), func hold at FF +7.7 ps.

.. list-table:: Top sign-off, drive-stage top against this pass (SS setup, FF hold)
   :header-rows: 1

   * - Item
     - Drive-stage top
     - This pass
   * - func setup
     - -8.8 ps (scan_in[3] into slice 1)
     - +16.6 ps (axi0_wready into slice 0)
   * - func output setup
     - -13.4 ps (slice 3's scan output)
     - +98.9 ps
   * - scan removal at SS
     - -2.3 ps
     - +21.1 ps
   * - scan hold at SS
     - -1.0 ps
     - +6.0 ps
   * - scan hold at FF
     - -5.7 ps, 277 endpoints
     - -5.2 ps, 4 endpoints (AXI bvalid)
   * - func hold at FF
     - +6.7 ps
     - +7.7 ps
   * - static drop VDD / VSS
     - 0.90% / 1.46%
     - 0.90% / 1.46%
   * - power (TT, workload)
     - 149.7 mW
     - 149.8 mW
   * - verdict
     - OPEN, 29 checks pass
     - OPEN, 28 checks pass (record N/A: the run took the record)

Our own checks all pass (``runs/flat_timing.txt``). With the boundary nets
joined, flat timing of the drive-stage top had read func setup -66.8 ps
(scan_in[3] into slice 1), insertion 542.4 ps, forwarded ports 27.8 ps
early at SS; this pass reads:

.. list-table:: Flat timing (make check-flat-timing), SS / FF
   :header-rows: 1

   * - Item
     - Limit
     - This pass
   * - func setup / hold
     - 0 ps
     - +4.0 ps (axi0_wready) / +6.8 ps
   * - insertion, both levels
     - 595 ps
     - 540.1 / 396.5 ps
   * - skew, forwarded ports included
     - 100 ps
     - 67.5 / 72.7 ps
   * - axiN_aclk against its AXI registers
     - 10 ps
     - +2.4 to +2.5 ps / +0.8 to +0.9 ps
   * - AXI setup at SS / hold at FF
     - 0 ps
     - +4.0 to +11.3 ps / +41.7 to +42.9 ps
   * - scan hold
     - 0 ps
     - +2.4 / +0.7 ps

The remaining miss
------------------

The four ``bvalid`` inputs are timed in scan mode against a spine register
at the scan clock's mean. On the sign-off database, with sign-off's
parasitics and one corner a session (OpenROAD, by hand):

.. list-table:: Port buffer of each slice's bvalid replaced in place (scan hold at FF / func setup at SS, ps)
   :header-rows: 1

   * - Slice
     - As built
     - HB1xp67
     - HB2xp67
   * - 0
     - -3.2 / +34.5
     - -1.2 / +30.9
     - +6.9 / +11.4
   * - 1
     - -5.2 / +35.9
     - -2.6 / +31.1
     - +5.6 / +11.4
   * - 2
     - -2.0 / +36.4
     - +0.3 / +32.2
     - +8.4 / +12.7
   * - 3
     - -0.7 / +35.2
     - +2.6 / +29.0
     - +10.9 / +9.1

Flat timing gives the same four paths only 11.3 to 13.3 ps of func setup
(``axi3_bvalid`` to ``u_slice3/u_egress/outstanding[2]``), so HB2 would
fail our flat check on them, and no pad of the kit adds 5.2 ps at FF for
less than about 10 ps at SS. The pad stage left them unpadded for want of
setup room, and the two swaps above were measured only, not committed. The
next step is more func room on
``bvalid`` inside the slice, through the slice's input budget on it, which
needs the slice built again.
