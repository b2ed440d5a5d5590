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
  them. Sign-off, one corner a session, may take another register at each
  corner, which moved port slacks by up to 2.97 ps on the Release 2.0
  build (Read-back against sign-off).
* ``write_sdc`` leaves out a derate of exactly 1, so the hand-off appends
  the top SDC's two derates of 1.0 on the slice's model cells to the end of
  each of the top's mode SDCs. A tool that drops them derates the slice's
  arcs a second time.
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
       not derate the slice's cells again, as the top's SDC does not.
       ``write_timing_model`` derates the delay arcs but writes setup and
       hold arcs from nominal delays; the views stage adds to each the
       derates' share of its input's worst path (below)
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

Derates in setup and hold arcs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``write_timing_model`` derates the delay arcs it writes by the SDC's
``set_timing_derate``, but writes setup and hold arcs from nominal delays.
On the Release 2.3 slice at SS, ``axi_wready`` rising had a setup arc of
71.1 ps: 185.2 ps of nominal data and 50.8 ps of setup, less 164.9 ps of
nominal clock. Derated, the same path needs 88.6 ps (194.5, 50.8 and 156.7
ps). A parent does not derate a check, so every input of the view read
better than the block's own timing, by 5% of its data path and of its
capture clock path. In sessions of our own on the Release 2.3 slice, a
model written with the derates and one written without them had the same
setup and hold arcs and different delay arcs.

Each timing view is therefore written from two sessions on the final
database, one after the other (``scripts/view_derates.tcl``). The first
removes the derates and records, for each input and data edge, the latest
arrival that setup accepts (arrival plus setup slack) and the earliest that
hold accepts (arrival less hold slack). The second writes the model with
the derates and adds to each setup and hold arc the difference between the
two sessions' figures for its input: the derates' share of that input's
worst path. The input's own arrival is counted out, so its external delay
and the clock it counts from take no part. The stage fails on an arc whose
input has no figure in either session, and on a share below zero or above
150 ps. A derate changed inside one session left earlier delays in place in
our trials, hence the two sessions. In sessions of our own on the Release
2.3 run's slice, the shares were 11.8 to 36.0 ps at SS (mean 16.5) for setup and 13.2 to 22.5 ps
(mean 16.7) for hold; at FF, 6.2 to 25.1 ps (mean 10.3) and 8.4 to 14.9 ps
(mean 10.5). On the Release 2.3 top, shares reached 58.0 ps (hold from
``scan_en`` at SS, through the enable's tree). Each share is one figure
for the arc, taken from the input's
worst path; where the view's arc comes from another endpoint of the same
input, the share is that of the worst path, not of that endpoint.

The top's sign-off times its scan mode with these func-mode views. The
slices' R and B data inputs reach only scan flops' D pins in shift mode, so
the top SDC gives them a false path there (Chip integration notes, Port
budgets), and the other AXI inputs are padded for the views' hold arcs,
which can be pessimistic in scan mode. On the Release 2.3 layout, flat
timing read ``axi1_rvalid`` with 11.0 ps of scan-mode hold slack at FF,
and sign-off's timing group, given the corrected slice views and this
false path, read it 6.5 ps short: the view's arc comes from the input's
worst func path, the flat figure from the paths that shift mode keeps.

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
       slice's, which the top does not apply again. Setup and hold arcs
       take the derates as the slice's do (below)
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
arcs in the top's models, and in the Release 2.3 run 2,768 of the 2,878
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
     - a level's netlist, SPEF and one mode's SDC at SS, on the kit's views (SEQ files from build/handoff/libs)
       and the hand-off's own macro views
     - the netlist does not link, a driver with loads has no parasitics, a
       constraint matches nothing, a clock of the mode is missing, or no
       slack is computed

The figures below are the Release 2.3 run's. Its ``make handoff`` ran in the
second ``make signoff`` call, at commit b850824, on 26 December 2026, on
the slice's layout of the Release 2.2 run and the top built again from its
ECO stage (Chip integration notes, introduction). We read them from the
read-back reports and logs of that ``make handoff``, which passed, and from
its hand-off views. Each read-back item passed. The slacks are figures only,
and the read-back does not judge them.

.. list-table:: Read-back figures of the Release 2.3 run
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
     - 105,005, 47,539, 1,792
     - 172,814, 34,937, 2,878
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
     - 151, 2 (the SRAMs)
     - 196, 2 (the SRAMs)
     - 1, none
   * - Drivers without parasitics
     - 8, none with a load
     - 501, none with a load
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
     - 21.7 ps
     - 44.6 ps
     -
   * - Worst hold slack at SS, func
     - 25.9 ps
     - 21.7 ps
     -
   * - Worst setup slack at SS, scan
     - 3,607.4 ps
     - 3,229.3 ps
     -
   * - Worst hold slack at SS, scan
     - 25.9 ps
     - 5.2 ps
     -

The scan SDC of each level has ``clk_scan`` as its one clock. The slice's
36 pins without an arc begin with ``axi_arburst`` and ``axi_arid`` in the
report's list. The top's 22 combinational arcs are the 20 reset arcs from
``rst_n`` to the AXI VALID and READY outputs and two from
``ahb_hwdata[0]``, one to ``ahb_hreadyout`` and one to ``ahb_hresp``.

The top's read-back links its netlist with the hand-off's slice models,
as the top's sign-off does. In the same run both levels' sign-off read
SIGNOFF PASS, and every slack item of both passed.

Read-back against sign-off
--------------------------

In the Release 2.0 run, four of the read-back's slacks at SS differed from
those of sign-off in the same run, by up to 12.6 ps. We traced each
difference by experiment on the Release 2.0 run's build (commit 3fc181b,
build folder build_clean6), in OpenROAD sessions of one corner each, on 25
December 2026. Each session repeated the read-back's own session and changed
one thing toward sign-off's. It then compared the slack of every endpoint,
setup and hold, with the slacks that sign-off's timing reports of the run
list. Our sessions in the read-back's form gave each read-back figure of
both levels to within 0.1 ps.

.. list-table:: Read-back and sign-off at SS (reports of the Release 2.0 run)
   :header-rows: 1

   * - Figure
     - Read-back
     - Sign-off
     - Worst path in the read-back
     - Cause
   * - Slice, scan hold
     - 28.7 ps
     - 16.7 ps
     - ``leaf_dst[8]`` to ``u_bank1/request_row[2]``, a register that no
       clock gate drives
     - the kit's clock-gate Liberty
   * - Top, func setup
     - 8.6 ps
     - 14.8 ps
     - ``axi0_wready`` into ``u_slice0``, 17.7 ps in sign-off
     - the slice derates lost by ``write_sdc``
   * - Top, scan setup
     - 3,281.5 ps
     - 3,294.1 ps
     - ``rst_n`` through ``u_slice1`` to ``axi1_arvalid``
     - the slice derates lost by ``write_sdc``
   * - Top, scan hold
     - 4.8 ps
     - 6.2 ps
     - ``ahb_hwdata[26]`` to ``u_ahb_regs/src_base[26]``, as in sign-off
     - the mode SDC's reference register

The other read-back slacks (slice func setup and hold, slice scan setup,
top func hold) equalled sign-off's. Three causes account for every
difference.

* **The kit's clock-gate Liberty.** The read-back reads the kit's SEQ
  Liberty, whose ICG cells have ``when : "(ENA) + (!ENA * SE)"`` on their
  clock arc. Sign-off times the slice on copies of those files without
  that line (ten lines a file, nothing else changed). In scan mode
  ``test_mode`` holds SE high on all 943 of the slice's clock gates, and
  OpenSTA then passes no rising edge through them. At SS 9,089 of the slice's 10,692
  register clock pins see no rising edge, and at SS and FF 19,544 of its
  23,839 endpoints are not checked at all. With sign-off's copies in the
  read-back's session, and nothing else changed, scan hold at SS reads
  16.7 ps on sign-off's path (``u_egress/awlen[1]`` to
  ``u_egress/skid_data[183]``). In func mode SE is held low, and with either
  Liberty every one of the slice's endpoints has sign-off's slack. The top's
  spine has no ICG cell, so the top's read-back is not affected.
* **The slice derates lost by write_sdc.** The top SDC sets a derate of
  1.0 on the slice's model cells, since their arcs already carry the
  slice's own 5% derates. ``write_sdc`` leaves out a derate of exactly 1,
  so the top's hand-off mode SDCs hold only the 0.95 and 1.05 for every
  cell, and the read-back derates each slice arc a second time. At SS
  ``axi0_aclk`` then reaches its pin 9.1 ps later on the late side and
  9.1 ps earlier on the early side. With the two derate lines added back to
  the hand-off's SDC, the read-back gives 14.8 ps for func setup and
  3,294.1 ps for scan setup, as sign-off does.
* **The mode SDC's reference register.** The mode SDCs are written with
  all three corners loaded, so the port budgets count from the register
  nearest the mean at all of them. For the slice in scan mode that register
  is also picked among the 1,603 registers that the kit's Liberty clocks.
  Sign-off, one corner a session, takes the register nearest that corner's
  own mean. For the top in scan mode the hand-off's register
  (``u_xbar/xrsp_data[104]``) is 1.39 ps earlier on the early side at SS
  than sign-off's (``u_xbar/g_queue[2].u_queue/entries[191]``), which is
  the whole of the scan hold difference.

The bound of each cause is how much better than sign-off's any endpoint
of a view can read. We took the bounds of the derates and the reference
register from the slacks of every endpoint at SS and FF in both modes,
after the other causes were removed.

.. list-table:: How much better than sign-off a read-back slack can be (our sessions on the Release 2.0 build)
   :header-rows: 1

   * - Cause
     - Bound
     - Seen on the Release 2.0 build
   * - The kit's clock-gate Liberty (slice, scan mode)
     - none: the paths behind a gate are not timed at all, and a miss there
       does not show
     - scan hold 12.0 ps better at SS (28.7 against 16.7 ps) and 2.3 ps at
       FF (7.4 against 5.1 ps). Endpoints that are still timed lose their
       worst launch, up to 412 ps better in setup and 89 ps in hold at SS
   * - The slice derates lost by ``write_sdc`` (top, both modes)
     - 0 ps: the second derate widens the early and late spread of the
       slice's arcs, which launch and capture never share at the top, so
       every check that it touches gets worse
     - no endpoint better; up to 34.6 ps worse at SS (``axi3_arvalid``)
       and 21.1 ps at FF
   * - The reference register, slice func
     - 0.43 ps at SS, 0.35 ps at FF
     - port paths only, both ways
   * - The reference register, slice scan
     - 2.97 ps at SS, 0.39 ps at FF
     - port paths only, both ways
   * - The reference register, top func
     - 0.34 ps at SS, 0.22 ps at FF
     - port paths only, both ways
   * - The reference register, top scan
     - 1.39 ps at SS, 1.22 ps at FF
     - port paths only; scan hold 1.4 ps worse at SS and 0.9 ps better at
       FF (5.3 against 4.4 ps)

We ruled out these, each by a session of its own:

* the extraction corner: sign-off's own extraction of each level equals
  the flow's final SPEF line for line, the date and the hierarchy divider
  aside;
* the order of SPEF and SDC: reading the SPEF again after the SDC left
  every figure as it was;
* the ``-divide_by 1`` that ``write_sdc`` adds to the ``-combinational``
  forwarded clocks, and the place of ``set_clock_latency`` in the file:
  no change in the top's func setup;
* the flow's 25 ps port margin, drivers and loads: the mode SDCs carry
  sign-off's budgets, drivers and loads. The top's func SDC and one that
  we wrote from the sign-off form in a session of one corner differ only
  in their reference registers;
* the netlist: the final database and the hand-off netlist gave equal
  worst slacks (top, scan mode, SS);
* recovery, removal and clock-gating checks: enabling them in the
  read-back's session changed no figure;
* slow delays in the fast views: every model is written one corner a
  session, and the FF models' clock-to-output arcs (slice 188.4 to
  296.1 ps, top 205.0 to 807.7 ps) lie well below those at SS (304.2 to
  506.3 ps and 348.6 to 1,434.0 ps).

With sign-off's clock-gate Liberty, each mode SDC written in a session of
its own corner, and the slice's derate lines added back to the top's, the
read-back's session gave every endpoint of both levels, in both modes at
SS and FF, sign-off's slack to within 0.01 ps.

Two of these are now in the hand-off. ``make handoff`` writes copies of the
kit's SEQ Liberty files without the clock gates' arc conditions to
``build/handoff/libs`` (``scripts/icg_liberty.py``, which blanks the ten
``when`` lines of the ICG cells' clock-to-output arcs in each file and
nothing else), and the read-back times both levels on them. The top's mode
SDCs end with the two derate lines of 1.0 on the slice's model cells. The
mode SDCs are still written with all three corners loaded, so the
reference-register bounds above stand. We ran the changed read-back, and
the changed top SDC sessions, on the Release 2.0 build's hand-off views
(sessions of our own, 25 December 2026):

.. list-table:: Read-back at SS with the Liberty copies and the derate lines (Release 2.0 build)
   :header-rows: 1

   * - Figure
     - Read-back before
     - Read-back now
     - Sign-off
   * - Slice, func setup / hold
     - 13.2 / 16.7 ps
     - 13.2 / 16.7 ps
     - 13.2 / 16.7 ps
   * - Slice, scan setup / hold
     - 3,611.8 / 28.7 ps
     - 3,611.8 / 16.7 ps
     - 3,611.8 / 16.7 ps
   * - Top, func setup / hold
     - 8.6 / 23.4 ps
     - 14.8 / 23.4 ps
     - 14.8 / 23.4 ps
   * - Top, scan setup / hold
     - 3,281.5 / 4.8 ps
     - 3,294.1 / 4.8 ps
     - 3,294.1 / 6.2 ps

No figure at SS then read better than sign-off's. The Release 2.3 run's
``make handoff`` read back with both changes in place, and its slacks at
SS stand beside those of the same run's sign-off below.

.. list-table:: Read-back and sign-off at SS (reports of the Release 2.3 run)
   :header-rows: 1

   * - Figure
     - Read-back
     - Sign-off
   * - Slice, func setup / hold
     - 21.7 / 25.9 ps
     - 21.7 / 25.9 ps
   * - Slice, scan setup / hold
     - 3,607.4 / 25.9 ps
     - 3,607.4 / 25.9 ps
   * - Top, func setup / hold
     - 44.6 / 21.7 ps
     - 44.6 / 21.7 ps
   * - Top, scan setup / hold
     - 3,229.3 / 5.2 ps
     - 3,229.3 / 5.8 ps

Only the top's scan hold differs, and the read-back reads it 0.6 ps worse
than sign-off, so no figure reads better. We did not trace that endpoint.
Chip integration must time the slice on the same Liberty copies, or on
Liberty with the same change, since with the kit's files as installed most
of the slice's scan-mode paths are not timed at all.

Known limits
------------

* The top's timing models carry no arc for the AXI ports' data, for the
  forwarded clocks, or for the scan ports other than chain 11 and
  ``scan_en``. Their only AXI arcs are the reset paths to each port's
  VALID and READY outputs (see Top views). The AXI interface's figures
  against each ``axiN_aclk`` at its pin are in the integration notes
  (Chip integration notes, AXI interface timing).
* The top's models carry combinational arcs from ``ahb_hwdata[0]`` to
  ``ahb_hreadyout`` and to ``ahb_hresp``. They are known and intended:
  the AHB register block decides the ERROR response to a START from HWDATA
  in the data phase, since START is bit 0 of the word written to CTRL. A
  START refused while BUSY or CORE_RESET is set drops ``ahb_hreadyout``
  and raises ``ahb_hresp`` in that same cycle, through a few gates in
  ``u_ahb_regs``. At SS, in sign-off's form of func mode on the Release 2.3
  run's final netlist and SPEF of the top (a session of our own on 26
  December 2026), the path takes 383.7 ps to ``ahb_hresp`` (slack
  86.3 ps) and 361.3 ps to ``ahb_hreadyout`` (slack 108.7 ps), counted
  from the input's external delay to the output pin.
  The AHB budgets of 1,000 ps in and 1,000 ps out on the 2,500 ps
  ``hclk`` leave 500 ps for a path from an AHB input to an AHB output, or
  470 ps after the 30 ps setup uncertainty (Houlton-ASC specification,
  Timing budgets). The two paths use 82% and 77% of that, and each is the
  worst path to its output.
* The kit's clock-gate Liberty, as installed, gave 9,089 of the slice's
  10,692 registers no rising clock edge in scan mode on the Release 2.0
  build. The read-back times both levels on the hand-off's copies without
  those arc conditions (Read-back against sign-off), and a chip-level timer
  must do the same.
* The top's mode SDCs keep the slice's model arcs from a second derate
  only through the two derate lines of 1.0 at their end. A tool that drops
  those lines reads figures worse than sign-off's, by up to 34.6 ps on the
  Release 2.0 build, and never better.
* Each mode SDC counts its port budgets from one reference register for
  all three corners, so a port figure can read up to 2.97 ps better than
  sign-off's on the Release 2.0 build (slice, scan mode, SS).
* The ``axi_aclk`` arc is a table over the model's output loads, 1.44 to
  92.16 fF in the Release 2.3 run's slice models, so a load outside that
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
