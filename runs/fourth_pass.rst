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
  above the spine (floorplan-top 334f94eb: 138 pins south, 8 north).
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

(filled in from the make signoff run of commit dfb3ab7)
