Hand-off views
==============

These notes list the views that we hand off for the slice, the top and the
cluster PLL, what each is written from, what it rests on, and how each is
read back. ``make handoff`` writes them all under ``build/handoff/`` from
the final databases of both levels and then reads each back once; nothing
there is committed. ``make signoff`` runs it once the top's GDS is written,
beside the top's sign-off and our own checks.

Targets
-------

Each target is a stage with a stamp of its inputs' digest, as the flow's
stages are, and a failing target leaves no stamp.

.. list-table:: Hand-off targets
   :header-rows: 1

   * - Target
     - Runs after
     - Writes
   * - ``handoff-slice``
     - ``views-slice`` (and so the slice's final stage and GDS)
     - ``build/handoff/asc_slice/``
   * - ``handoff-top``
     - ``gds-top`` (and so the top's final stage)
     - ``build/handoff/asc_top/``
   * - ``handoff-pll``
     - the committed PLL views
     - ``build/handoff/cluster_pll/``
   * - ``handoff``
     - the three above
     - ``build/handoff/readback/``, one report for each read-back

How the views are written
-------------------------

* Each timing model is written in an OpenROAD session of its own corner,
  from the level's SDC without ``set_driving_cell``. With several corners
  loaded, every model would get the slow corner's clock-to-output, and a
  driving cell would be counted into every arc, the clocks' included. Both
  SDCs skip their drivers when the Tcl variable ``::timing_model`` exists.
* The models are written in the flow's form of func mode (scan enable free,
  the flow's 25 ps port margin in the slice), as the slice's views for the
  top always were. The SDC is read before the SPEF, as for those views: on
  one slice database, the other order moved arcs at the ports by up to
  27 ps.
* The slice's abstract and its three models are the files of its views
  stage, on which the top is built and timed. The top's abstract, models
  and both levels' mode SDCs are written by the hand-off script, one
  session a view.
* Each mode SDC is the sign-off form of that mode: ``SIGNOFF_MODE`` set,
  drivers in, scan enable held by case analysis, no flow margin. The SPEF
  is read first, as sign-off reads it, so that the port budgets count from
  the mean register arrival on the extracted tree. All three corners are
  loaded, so the reference register is the one nearest the mean at all of
  them; sign-off, one corner a session, may take another register at each
  corner.
* The mode SDCs are written by ``write_sdc`` and carry no ``set_units``:
  times are in ps and capacitances in fF, the units of the kit's Liberty.
  They name leaf pins of the final netlist, so they go with that netlist.
* The kit has one extraction corner (a single RC set in its rules), so each
  level has one SPEF, which every timing corner reads.

Slice views
-----------

.. list-table:: build/handoff/asc_slice
   :header-rows: 1

   * - View
     - File
     - Written from
     - Rests on
   * - Layout
     - ``asc_slice.gds``
     - the slice's GDS stage: the final DEF streamed with the kit's cell
       layouts
     - the SRAMs stand as empty cells, since the kit has no layout for them
   * - Abstract
     - ``asc_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - the kit's technology LEF
   * - Timing models
     - ``asc_slice_SS.lib``, ``asc_slice_TT.lib``, ``asc_slice_FF.lib``
     - ``write_timing_model`` on the final database and SPEF, one corner a
       session
     - SRAM paths at SS and FF are timed on the SRAMs' typical views under
       the SDC's wider derates, so those arcs are estimates. Every arc
       carries the slice SDC's derates (5% either way), so a parent must
       not derate the slice's cells again, as the top's SDC does not
   * - Netlist
     - ``asc_slice.v``, ``asc_slice_pg.v`` (with supplies)
     - the final stage
     -
   * - Parasitics
     - ``asc_slice.spef``
     - the final stage's extraction
     - the kit's one RC corner
   * - Constraints
     - ``asc_slice_func.sdc``, ``asc_slice_scan.sdc``
     - ``constraints/asc_slice.sdc`` in each mode, on the final database
       and SPEF
     - the SRAM derates are kept

The slice forwards its core clock to L2 on ``axi_aclk``, behind a clock
gate. Its models must carry an arc from a rise at ``clk`` to a rise at
``axi_aclk``, combinational or clock-to-output, and the read-back fails at
any corner where they do not. The slice's views stage replaces the arcs
that ``write_timing_model`` gives the pin with one combinational arc from
``clk``, whose delay and slew are measured at the pin for each load of the
model's output-load table (1.44 to 92.16 fF). An earlier form gave one
figure, measured at the port buffer under the SDC's 10 fF port load: in flat
timing of the drive-stage top the port buffer was 12 ps faster into the
top's own load than that figure. On a netlist of
three cells (a flop, the kit's ICG and a flop), ``write_timing_model`` gave
that arc in the flow's form of func mode, with or without a false path to
the pin; with a generated clock on ``axi_aclk`` it related the pin to itself
instead, and with the generated clock's source on the gate's clock pin it
did not finish in 45 minutes. The data arcs were the same in every case.

Top views
---------

.. list-table:: build/handoff/asc_top
   :header-rows: 1

   * - View
     - File
     - Written from
     - Rests on
   * - Layout
     - ``asc_top.gds``
     - the top's GDS stage, with the slice's GDS and the PLL's layout
     - the PLL is a blank layout (outline and pins)
   * - Abstract
     - ``asc_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - the kit's technology LEF
   * - Timing models
     - ``asc_top_SS.lib``, ``asc_top_TT.lib``, ``asc_top_FF.lib``
     - ``write_timing_model`` on the final database and SPEF, one corner a
       session
     - the slice's models and the PLL's Liberty, so the slices' SRAM arcs
       and every PLL figure are estimates. Every arc carries the top SDC's
       derates (5% either way), and the slices' arcs within them carry the
       slice's, which the top does not apply again
   * - Netlist
     - ``asc_top.v``, ``asc_top_pg.v`` (with supplies)
     - the final stage
     - the slices and the PLL as macros
   * - Parasitics
     - ``asc_top.spef``
     - the final stage's extraction
     - the top's own nets; the slices' are in their own SPEF
   * - Constraints
     - ``asc_top_func.sdc``, ``asc_top_scan.sdc``
     - ``constraints/asc_top.sdc`` in each mode, on the final database and
       SPEF
     - ``clk_core`` is created on the PLL's ``CLKOUT`` with an assumed
       source latency of 60 ps

The top's models time only what is related to a clock port or to
``rst_n``. They carry the AHB side on ``hclk``, the PLL control on
``ref_clk``, the spine's chain 11 and ``scan_en`` on those two clocks, and
the reset paths to the five VALID and READY outputs of each AXI port from
``rst_n`` and ``ref_clk``. The core clock starts at the PLL's ``CLKOUT``,
and the PLL's Liberty has no arc from ``REFCLK`` to it. The AXI ports'
other pins, the other scan ports and the forwarded clocks therefore have no
arcs in the top's models, and in the Release 2.0 run 2,768 of the 2,878
signal pins have none. Their timing is given by the budgets of the top's SDC
(Houlton-ASC specification, Timing budgets).

PLL views
---------

The PLL's views are the project's own, generated by ``scripts/pll_views.py``
and used as they are by the top flow. Its Liberty gives specified figures,
not characterized ones: setup 300 ps, hold 100 ps and LOCK 400 ps after
``REFCLK`` at every corner, with only the supply, the LOCK slew and the
leakage following the corner. Every figure that passes through the PLL is
therefore an estimate.

.. list-table:: build/handoff/cluster_pll
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``cluster_pll.lef``
   * - Timing views
     - ``cluster_pll_SS.lib``, ``cluster_pll_TT.lib``, ``cluster_pll_FF.lib``
   * - Layout (blank: outline, pins and supply straps)
     - ``cluster_pll.gds``
   * - Netlist (ports only)
     - ``cluster_pll.cdl``
   * - Behavioural model
     - ``cluster_pll.v``
   * - Black-box stub for synthesis
     - ``cluster_pll_stub.v``

Read-back
---------

Each script prints PASS or FAIL lines, writes its report under
``build/handoff/readback/``, and fails on a missing file, a crash or a line
it cannot parse.

.. list-table:: Read-back scripts
   :header-rows: 1

   * - Script
     - Reads
     - Fails when
   * - ``scripts/handoff_views.tcl``
     - a level's LEF on the kit's technology LEF and its three Liberty files,
       in a fresh OpenROAD session
     - the LEF has no macro of the level's name, a pin is in one view and
       not the other, a corner has no arcs, or a required arc is missing
       (the slice's ``clk`` to ``axi_aclk``)
   * - ``scripts/handoff_gds.py``
     - a level's GDS in KLayout
     - the top cell is not the level, the bounding box differs from the LEF
       outline, no layer has shapes, or an empty cell is not an SRAM
   * - ``scripts/handoff_timing.tcl``
     - a level's netlist, SPEF and one mode's SDC at SS, on the kit's views
       and the hand-off's own macro views
     - the netlist does not link, a driver with loads has no parasitics, a
       constraint matches nothing, a clock of the mode is missing, or no
       slack is computed

The figures below are the Release 2.0 run's (``make signoff`` in a clean
clone of commit 3fc181b, on 24 December 2026). We read them from the
read-back reports and logs of its ``make handoff``, which passed, and from
its hand-off views. Each read-back item passed. The slacks are figures only,
and the read-back does not judge them.

.. list-table:: Read-back figures of the Release 2.0 run
   :header-rows: 1

   * - Item
     - Slice
     - Top
     - PLL
   * - LEF outline
     - 141.696 x 136.080 um
     - 354.240 x 328.320 um
     - 30.024 x 25.110 um
   * - Pins (signal, supply)
     - 1,792, 2
     - 2,878, 4
     - 9, 2
   * - Arcs at SS (setup, hold, clock-to-output, combinational)
     - 1,047, 1,046, 707, 6
     - 53, 51, 57, 22
     - 6, 6, 1, 0
   * - Clock tree path arcs at SS (max, min)
     - 1, 1
     - 2, 2
     - none
   * - Arcs at TT and FF
     - as at SS
     - as at SS
     - as at SS
   * - Signal pins without an arc
     - 36
     - 2,768
     - 1 (``CLKOUT``)
   * - ``clk`` to ``axi_aclk`` arc
     - combinational, rise to rise, at SS, TT and FF
     -
     -
   * - Netlist linked (instances, nets, ports)
     - 105,380, 47,777, 1,792
     - 170,434, 34,201, 2,878
     -
   * - GDS bounding box equals the LEF outline
     - yes
     - yes
     - yes
   * - GDS layers with shapes (layer and datatype pairs)
     - 27 (34)
     - 33 (48)
     - 3 (7)
   * - GDS cells, of which empty
     - 150, 2 (the SRAMs)
     - 194, 2 (the SRAMs)
     - 1, none
   * - Drivers without parasitics
     - 8, none with a load
     - 507, none with a load
     -
   * - Constraints that match nothing, func and scan
     - 0, 0
     - 0, 0
     -
   * - Clocks of the func SDC
     - ``axi_aclk``, ``clk_core``
     - ``axi0_aclk`` to ``axi3_aclk``, ``clk_core``, ``clk_ref``, ``hclk``
     -
   * - Worst setup slack at SS, func
     - 13.2 ps
     - 8.6 ps
     -
   * - Worst hold slack at SS, func
     - 16.7 ps
     - 23.4 ps
     -
   * - Worst setup slack at SS, scan
     - 3,611.8 ps
     - 3,281.5 ps
     -
   * - Worst hold slack at SS, scan
     - 28.7 ps
     - 4.8 ps
     -

The scan SDC of each level has ``clk_scan`` as its one clock. The slice's
36 pins without an arc begin with ``axi_arburst`` and ``axi_arid`` in the
report's list. The top's 22 combinational arcs are the 20 reset arcs from
``rst_n`` to the AXI VALID and READY outputs and two from
``ahb_hwdata[0]``, one to ``ahb_hreadyout`` and one to ``ahb_hresp``.

The top's read-back links its netlist with the hand-off's slice models.
In the same run the top's sign-off, which read SIGNOFF PASS, gave 14.8 ps
for setup and 23.4 ps for hold at SS in func mode, and in scan mode at SS
6.2 ps for hold and 50.1 ps for removal. The top's read-back gives the same
func hold, but 8.6 ps for func setup and 4.8 ps for scan hold. The slice's
func figures match its sign-off's 13.2 ps setup and 16.7 ps hold at SS,
and its scan setup matches sign-off's 3,611.8 ps on the outputs, but its
scan hold at SS reads 28.7 ps against sign-off's 16.7 ps. We have not
traced these differences, of up to 12 ps. Every slack item of both levels'
sign-off passed.

Known limits
------------

* The top's timing models carry no arc for the AXI ports' data, for the
  forwarded clocks, or for the scan ports other than chain 11 and
  ``scan_en``. Their only AXI arcs are the reset paths to each port's
  VALID and READY outputs (see Top views).
* The top's models carry combinational arcs from ``ahb_hwdata[0]`` to
  ``ahb_hreadyout`` and to ``ahb_hresp``. We have not traced them in the
  netlist.
* The ``axi_aclk`` arc is a table over the model's output loads, 1.44 to
  92.16 fF in the Release 2.0 run's slice models, so a load outside that
  range is not covered by a measured point.
  Its fall is measured from the falling edge of the 909 ps clock.
* Unedited, ``write_timing_model`` gave the three-cell netlist's gated
  output a falling-edge arc whose rise was a negative delay of about half
  the period (-450 ps at the smallest load), valid only at that period and
  a duty cycle of one half.
* The models list the supplies as plain input pins, besides the LEF's
  supply pins.
* The SRAM arcs at SS and FF and every PLL figure are estimates (see the
  tables above).
