Chip integration notes
======================

``asc_top`` is a hard block of 354.240 by 328.320 um in ASAP7. Four slices
of the compaction engine stand in two columns around the spine, the east
pair mirrored, and the cluster PLL sits in the southwest corner. The PLL
makes the 1.1 GHz core clock from ``ref_clk`` inside the block, so each of
the four AXI4 manager ports carries its own copy of that clock out to L2.
The chip reaches the block through signal pins on its west, east and south
edges and through bumps on M9.

The figures in these notes come from the Release 2.3 run of commit
b850824, except where a section says otherwise. That run was not one
``make signoff`` from an empty build folder. A clean clone ran ``make
signoff`` on a copy of the Release 2.2 run's build, first at commit 40cdade
and then at b850824, between 07:01 and 10:02 UTC on 26 December 2026. Make
found every stage of the slice, and of the top up to its detailed route,
unchanged by the digest of its inputs, so the slice's layout and the top's
floorplan, placement, clock tree and route are those of the Release 2.2
run. The top was built again from its ECO stage, and from its pad stage on
in the second call. We name each stage by its make target and the first
eight hex digits of its stamp, as in run cts-top 49dbafce. The record of
the run is runs/release_2.3.rst.

In the second call both levels signed off. The slice's sign-off read
SIGNOFF PASS with 28 checks passing, and the top's read SIGNOFF PASS with
29. Our own checks passed, flat timing included, and the hand-off passed.
We read the run's sign-off reports, the flow's reports and logs, the logs
of our own checks and the hand-off's views and read-back reports. We ran no
stage again for these notes. The pin positions, the AXI interface table and
the AHB path's delay come from sessions of our own on that run's databases
(Placement, AXI interface timing, Port budgets).

Placement
---------

We build and time the block in R0, with its origin at the southwest corner
of the die, and we have not checked it in any other orientation. The core
is inset 2.16 um on every side. Inside the block signals route on M2 to M7
and the clock on M5 to M7, and the supply grid uses M1, M2 and M5 to M9.
The abstract blocks every layer the block occupies over its whole outline.

.. list-table:: Pins by edge (run floorplan-top 0ad4e412, Release 2.3 run)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Layers
   * - West
     - ``axi0_*``, slice 0
     - 683
     - y 58.3 to 164.7
     - M4, M6
   * - West
     - ``axi1_*``, slice 1
     - 683
     - y 181.5 to 297.1
     - M4, M6
   * - East
     - ``axi2_*``, slice 2
     - 683
     - y 58.2 to 164.9
     - M4, M6
   * - East
     - ``axi3_*``, slice 3
     - 683
     - y 181.5 to 297.1
     - M4, M6
   * - South
     - ``ref_clk``
     - 1
     - x 32.2
     - M5
   * - South
     - ``ahb_*``, ``irq``, ``hclk``, ``rst_n``
     - 119
     - x 57.1 to 157.1
     - M5, M7
   * - South
     - ``test_mode``, ``scan_en``; ``scan_in`` and ``scan_out`` of chains
       0, 1, 4, 5 and 8 to 11
     - 18
     - x 162.2 to 192.1
     - M5
   * - North
     - ``scan_in`` and ``scan_out`` of chains 2 and 3 (slice 1, at x 162.2
       to 162.3) and 6 and 7 (slice 3, at x 192.0 to 192.1)
     - 8
     - x 162.2 to 192.1
     - M5

We read the spans and layers from the floorplan database of that stage
run, opened read-only, and the counts agree with its floorplan report
(1,366 pins west, 1,366 east, 138 south and 8 north). The north slices'
chains leave by the north edge since their slices' scan pins lie about
77 um below it and 250 um above the south edge; from the south edge, the
drive-stage top missed func setup on those chains by up to 13.4 ps. Each
AXI group lies level with its slice, whose AXI edge faces the die edge.
``ref_clk`` enters just east of the PLL. A port's forwarded clock sits
among its data pins (Clocks).

Bumps and supplies
------------------

.. list-table:: Bumps (run pdn-top 46539a33, Release 2.3 run)
   :header-rows: 1

   * - Supply
     - Bumps
     - Placement
     - Feeds
   * - VDD
     - 48
     - 16 um pads on a 50 um grid centred on the die
     - cells and slices
   * - VSS
     - 36
     - the same grid shifted by 25 um in x and y
     - cells and slices
   * - VDDA
     - 1
     - one pad over the PLL, with its M9 pin shapes in 2.36 to 12.36 by
       2.36 to 12.36 um
     - the PLL
   * - VSSA
     - 1
     - one pad over the PLL, with its M9 pin shapes in 21.36 to 31.36 by
       15.36 to 25.36 um
     - the PLL

The counts and the 16 um pads on a 50 um grid for VDD and VSS are read from
the report of run pdn-top 46539a33, and the analog pins' shapes from the
top's hand-off abstract of the same run. We did not read the pads' own
positions (the VDD grid's centring, the VSS grid's 25 um shift and the
extents of the VDDA and VSSA pads) from the Release 2.3 run.

Each bump is a set of pin shapes on the M9 straps of its net under its
pad. No VDD or VSS bump lies over the PLL or its 8 um halo. The core grid
has M1 and M2 rails, M7 straps that also take the slices' M6 pins, and M8
and M9 meshes of 1.6 um straps. VDDA and VSSA never join it. Each has its
own bus over the PLL, kept at least 8 um from the core grid, as the note to
the cluster PLL's analog designers gives in detail (VDDA and VSSA). All four
supplies run at 0.70 V typical, 0.63 V at SS and 0.77 V at FF.

The specification shares the 2% static drop out as 0.4% inside a slice
and 1.6% at the top (Houlton-ASC specification, Power). The Release 2.3
run's sign-off of the top computed static drop with ideal supplies, fed
over the pin shapes of the bumps on M9. These are 279 shapes for VDD, 243
for VSS and 5 each for VDDA and VSSA.

.. list-table:: Power and static drop (sign-off of the top, Release 2.3 run)
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Power at TT, workload run in func mode
     -
     - 157.5 mW, with 34.78 mW for each slice and 3.0 mW for the PLL
   * - Static drop on VDD
     - 1.6%
     - 0.95%, 6.65 mV, worst in ``u_slice3``
   * - Static drop on VSS
     - 1.6%
     - 1.54%, 10.8 mV, worst in ``u_slice0``
   * - Static drop on VDDA
     - 1.6%
     - 0.35%, 2.44 mV, in the PLL
   * - Static drop on VSSA
     - 1.6%
     - 0.18%, 1.25 mV, in the PLL

All four drop items passed, VSS with the least room. Each slice counts in
the top's power with the 34.78 mW of its own sign-off in the same run. The
PLL's 3.0 mW is the
figure that sign-off is given for it, not a measured one, so the power and
the drop are estimates. The activity comes from a bench run without cell
delays, which leaves glitch power out. The slice's own sign-off in the
Release 2.3 run gave 0.24% (1.7 mV) on VDD and 0.29% (2.04 mV) on VSS,
within its 0.4%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_ref``
     - port ``ref_clk``
     - 10 ns
     - PLL reference, PLL control registers, and the scan clock
   * - ``hclk``
     - port ``hclk``
     - 2.5 ns
     - AHB-Lite port, asynchronous to the other clocks
   * - ``clk_core``
     - PLL output, MULT 11 after reset
     - 909 ps
     - slices and spine
   * - ``axi0_aclk`` to ``axi3_aclk``
     - output ports, one for each AXI4 port
     - 909 ps
     - L2's clock for that port

Each slice forwards its own tree's clock through a clock gate, and the top
buffers it to the port beside that port's data buffers. The port's edge is
balanced to its slice's AXI registers, within 10 ps (Houlton-ASC
specification, Forwarded core clock).

The flow times the slices on their views. In run cts-top 49dbafce, before
routing and at SS, it gave the four ports 587.9 to 588.6 ps against their
AXI registers' 573.4 to 574.2 ps, and run eco-top 651e8923 trimmed the
ports' stage cells on the routed top from 12.2 to 12.8 ps late to within
0.5 ps. Our own flat-timing check times the final netlists of the top and
the four slices together, each net across a slice's edge with both halves
of its wiring. In the Release 2.3 run it joined 6,125 such nets, found the
ports 2.3 to 3.1 ps late at SS and 0.0 to 0.5 ps late at FF, and passed.

.. list-table:: Forwarded clocks against their AXI registers (Release 2.3 run)
   :header-rows: 1

   * - Port
     - Flow, eco-top 651e8923, SS
     - Flat check, SS
     - Flat check, FF
   * - ``axi0_aclk``
     - 0.5 ps early
     - 496.7 against 493.9 ps, 2.8 ps late
     - 0.3 ps late
   * - ``axi1_aclk``
     - 0.3 ps early
     - 504.7 against 501.9 ps, 2.8 ps late
     - 0.2 ps late
   * - ``axi2_aclk``
     - 0.4 ps early
     - 498.4 against 496.1 ps, 2.3 ps late
     - 0.0 ps
   * - ``axi3_aclk``
     - 0.1 ps early
     - 499.7 against 496.5 ps, 3.1 ps late
     - 0.5 ps late

For ``axi3_aclk`` the check prints a difference of 3.1 ps from arrivals
that it prints as 499.7 and 496.5 ps.

In the Release 1.0 run (commit 827e583) the flat check failed. It found the
ports 31.3 to 31.5 ps early at SS, where the flow read 6.8 ps. Three
causes were found: the slice's view gave ``axi_aclk`` one figure measured
under the SDC's 10 fF port load (the port buffer was 12 ps faster into the
top's own load), the top derated the slice's arcs a second time (about
10 ps), and the flat check itself left the nets across a slice's edge
without wire. The slice's views carry the slice's derates in every arc,
so a parent must not derate the slice's cells again (Hand-off views, Slice
views).

.. list-table:: Forwarded clock pins (run floorplan-top 0ad4e412, Release 2.3 run)
   :header-rows: 1

   * - Port
     - Edge
     - Position (um)
     - Layer
   * - ``axi0_aclk``
     - west
     - y 109.52
     - M6
   * - ``axi1_aclk``
     - west
     - y 247.76
     - M6
   * - ``axi2_aclk``
     - east
     - y 109.50
     - M4
   * - ``axi3_aclk``
     - east
     - y 247.74
     - M4

L2 runs each port on that port's forwarded clock. The clock runs only while
its slice is out of reset and not in scan mode.

* It starts on the first ``clk_core`` edge after the slice's reset
  synchronizer releases. At power-up ``rst_n`` holds it off, so L2 sees no
  edge of the unlocked PLL.
* It stops in the low phase after any core reset, which is ``rst_n``, a lock
  loss or PLL_CTRL.EN cleared. The gate's latch keeps the stop free of runt
  pulses. L2 must not expect a clock while the slice is in reset.
* ``test_mode`` holds it off in scan mode, where a tester runs the AXI side
  from ``ref_clk``.
* After LOCK falls, up to three reference periods (30 ns) of the PLL's
  unlocked output can reach L2 before the gate closes. In this RTL the
  registered lock makes it at most one period. In the Release 2.3 run's
  bench of the top (sign-off's bench check, ``test=reset_core``, with the
  PLL model running on 10% fast for six reference periods after LOCK
  fell), each port gave 12 unlocked edges, the last 9.4 ns after LOCK
  fell.

``rst_n`` resets L2 with the rest of the system. The forwarded clocks stand
still while ``rst_n`` is low, so L2's reset must take effect without an
edge of its port's clock.

A lock loss while BUSY is 1 loses every AXI transfer in flight. If
``rst_n`` stays high, the forwarded clock starts again on relock, before
``rst_n`` has reset L2. The system must therefore assert ``rst_n`` on such a
LOCK_LOST (STATUS bit 7, and ``irq`` when IRQ_ENABLE bit 1 is set) before L2
acts on the restarted clock.

A lock loss while BUSY is 0 needs no ``rst_n``. The core is idle, so no
transfer is in flight and no VALID rises through the unlocked clock, the
core reset or the restart, and jobs run correctly on the new clock once
LOCK is set and CORE_RESET is clear again. Every change of MULT drops LOCK,
and ``rst_n`` sets MULT back to 11, so this is the only way to run at
another MULT. Software writes PLL_CTRL while BUSY is 0, starts no job until
PLL_PENDING and CORE_RESET are clear and LOCK is set, and then clears
LOCK_LOST. L2 must take the new frequency on its port clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Resets
     - Released
   * - ``rst_n``
     - the port, low, asynchronously
     - all three domains, and L2 through the system
     - by each domain's own synchronizer, the core's once the clk_ref
       domain is out of reset and has registered LOCK
   * - ``ahb_hresetn``
     - the AHB fabric, low, asynchronously
     - the hclk domain, except the PLL_CTRL handshake
     - by the hclk synchronizer on the second hclk edge, and
       ``ahb_rst_done`` rises on the fourth
   * - core reset
     - ``rst_n``, or inside the block a lock loss or PLL_CTRL.EN cleared
     - the clk_core domain, and it stops the forwarded clocks
     - by the synchronizers of each slice and of the spine, once the lock
       register on ``ref_clk`` is set again

* ``rst_n`` may be asserted and released at any time, with or without
  clocks. Each synchronizer holds its domain in reset for two edges of its
  clock after its reset input rises, and the control registers, which reset
  synchronously, take their reset values on those edges. The AHB port opens
  two hclk edges later, so ``ahb_rst_done`` rises on the fourth hclk edge
  after the hclk domain's reset is released.
* After ``rst_n`` the PLL controls hold EN 1 and MULT 11, so the PLL locks
  without software. ``ahb_hresetn`` leaves PLL_CTRL and a write in flight
  as they are.
* The lock register is cleared with the clk_ref domain's reset, without a
  clock. The core's reset is released only once that domain is out of
  reset and has taken LOCK again, on the third ``ref_clk`` edge after
  ``rst_n`` rises at the earliest, however short the ``rst_n`` pulse, and
  the core's synchronizers then add their two edges.
* Every AXI VALID and READY output is low while its slice's core reset is
  asserted, whether or not a clock runs. The SDC bounds their fall to one
  core period (909 ps) after ``rst_n`` at its pin, or after the ``ref_clk``
  edge that registers a lock loss.
* While ``ahb_rst_done`` is low, ``ahb_hreadyout`` is low and no transfer
  is taken. The AHB manager must hold the port idle until ``ahb_rst_done``
  is high, because on a shared bus another subordinate's ready could
  complete an address phase.
* START and configuration writes get an ERROR response while STATUS
  CORE_RESET is set, so software waits for it to clear after any reset.

The interface specification (Resets) gives what each reset does to the
registers and to a running job.

Port budgets
------------

Each budget counts from the clock edge named in its row. Every input is
driven by a BUFx2 and every output carries 10 fF in the SDC, so a chip that
drives a pin more weakly or loads it more heavily must buffer it.
The 450 ps on each side of an AXI port belong to L2 and to the chip's wires
between the block and L2, which should therefore be matched between a
port's clock and its data.

.. list-table:: Top, asc_top
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input max, min
     - Output max, min
   * - ``axiN_*``
     - func
     - ``axiN_aclk`` at its own pin
     - 450, 0 ps
     - 450, 0 ps
   * - ``ahb_*``, ``irq``
     - func
     - ``hclk``, mean register arrival
     - 1,000, 0 ps
     - 1,000, 0 ps
   * - every port but ``ref_clk``
     - scan
     - ``clk_scan`` on ``ref_clk``, 100 MHz
     - 3,000, 0 ps
     - 3,000, 0 ps
   * - ``rst_n``
     - func
     - none
     - 909 ps to every reset pin
     -
   * - ``test_mode``, ``scan_en``
     - both
     - static
     -
     -

In function the top's scan ports carry 450 ps against the clock of their
chain's registers, which only keeps them constrained. In scan mode the R
and B channels' data inputs (``axiN_rdata``, ``rid``, ``rresp``, ``rlast``
and ``bid``) have a false path: in shift mode they reach only the D pins of
scan flops, which take their scan inputs. Our flat timing check reads the
top SDC without that false path and fails if any of them has a timed path.

``ahb_hwdata[0]`` reaches ``ahb_hreadyout`` and ``ahb_hresp`` in the same
cycle, and the top's timing models carry both arcs. This is intended. The
AHB register block decides the ERROR response to a START from HWDATA in
the data phase, since START is bit 0 of the word written to CTRL, and a
START refused while BUSY or CORE_RESET is set drops ``ahb_hreadyout`` and
raises ``ahb_hresp`` at once (Interface specification, sections AHB-Lite
subordinate and Requests that meet). In a session of our own on the
Release 2.3 run's final netlist and SPEF of the top, at SS in sign-off's
form of func mode, the path takes 383.7 ps to ``ahb_hresp`` and 361.3 ps
to ``ahb_hreadyout``, from the input's external delay to the output pin.
The AHB budgets leave 500 ps for a path from an AHB input to an AHB output
(2,500 ps less 1,000 ps in and 1,000 ps out), or 470 ps after the 30 ps
setup uncertainty (Houlton-ASC specification, Timing budgets). The two
paths use 82% and 77% of that, with 86.3 and 108.7 ps of slack, and each
is the worst path to its output. Sign-off's output setup item of the same
run reads the same 86.3 ps on ``ahb_hresp``, where the Release 2.0 run had
155.6 ps. A fabric that drives HWDATA later than its 1,000 ps budget takes
the difference from that slack.

.. list-table:: Slice, asc_slice
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
   * - spine edge (``xreq``, ``xrsp``, ``bank_req``, ``bank_rsp``,
       ``ctl``, ``cfg``, ``sts``) and ``scan_in``, ``scan_out``
     - ``clk``, mean arrival at the registers
     - 550, 0 ps
     - 550, 0 ps
   * - ``axi_*``
     - ``axi_aclk`` at the slice pin
     - 550, 20 ps
     - 450, -5 ps
   * - every port in scan mode
     - ``clk_scan``, mean arrival at the registers
     - 3,000, 0 ps
     - 3,000, 0 ps

The slice's AXI budgets follow from the top's 450 ps and the top's clock
and data buffers, as the specification derives them (Houlton-ASC
specification, Timing budgets). The flow builds the slice 25 ps inside its
budgets, and sign-off judges the budgets themselves.

AXI interface timing
--------------------

The top's timing models carry no arc for the AXI data or for the forwarded
clocks (Hand-off views, Known limits), so chip integration takes the AXI
interface from the table below. It was generated by
``scripts/axi_interface.tcl`` on the Release 2.3 run, in one OpenROAD
session at SS and one at FF on 26 December 2026. Both ran in a clone of
commit b850824, with ``BUILD`` set to the run's build folder and
``REPORT_DIR`` set outside it.
The script reads the top's final database and SPEF, the slice views and
the PLL views of that run, and the top SDC in sign-off's form of func
mode, read as sign-off reads it. ``make signoff`` does not run it. For
another build it runs from the project's root as

.. code-block:: sh

   CORNER=SS BUILD=build openroad -no_splash -exit scripts/axi_interface.tcl

and writes ``axi_interface_SS.rpt`` under ``build/axi_interface``
(``REPORT_DIR`` moves it, ``PORTS`` takes a subset of ``axi0`` to
``axi3``). In ``sta`` it reads the final netlist instead of the database,
and for ``axi0`` at SS it gave the same figures. It stops on a missing
file, an unknown port, a loaded net without parasitics, and on any signal
that is not timed from ``clk_core`` to the port's own clock or the other
way.

Each figure counts from the edge of the port's ``axiN_aclk`` at the
block's own pin, and is the worst over the signals of the group:

* Outputs change from: the earliest time after the edge at which an output
  can change.
* Outputs settled by: the latest time after the edge by which every output
  has settled.
* Inputs setup: how long before the next edge an input must be at the
  pin.
* Inputs hold: how long after the edge an input must stay. A negative
  figure means that it may change that long before the edge.

The timer pairs the data with the clock as sign-off does, the clock paths'
common part credited. Each figure also carries sign-off's clock
uncertainty, 30 ps for setup and 8 ps for hold, so it lies on the safe side
of the bare path by that much.

.. list-table:: AXI interface at SS / FF, ps from the ``axiN_aclk`` edge at its pin (Release 2.3 run, scripts/axi_interface.tcl)
   :header-rows: 1

   * - Port
     - Channel
     - Outputs change from
     - Outputs settled by
     - Inputs setup
     - Inputs hold
   * - ``axi0``
     - AR
     - 173.0 / 79.0
     - 330.3 / 183.2
     - 267.2 / 160.1
     - -167.3 / -91.9
   * - ``axi0``
     - R
     - 242.6 / 125.2
     - 327.9 / 180.5
     - 409.6 / 239.8
     - -170.2 / -88.3
   * - ``axi0``
     - AW
     - 192.0 / 94.7
     - 313.1 / 180.2
     - 356.3 / 224.0
     - -160.6 / -89.2
   * - ``axi0``
     - W
     - 123.5 / 64.5
     - 368.9 / 200.6
     - 413.4 / 278.5
     - -165.0 / -96.4
   * - ``axi0``
     - B
     - 236.3 / 121.3
     - 319.6 / 175.7
     - 355.6 / 214.1
     - -193.6 / -107.2
   * - ``axi1``
     - AR
     - 173.5 / 80.0
     - 331.7 / 183.9
     - 306.6 / 187.9
     - -209.8 / -111.0
   * - ``axi1``
     - R
     - 244.2 / 126.1
     - 329.8 / 181.4
     - 407.4 / 238.5
     - -177.6 / -93.0
   * - ``axi1``
     - AW
     - 190.8 / 94.0
     - 313.9 / 181.1
     - 381.8 / 237.0
     - -182.8 / -100.7
   * - ``axi1``
     - W
     - 123.8 / 64.6
     - 370.3 / 201.2
     - 412.7 / 278.1
     - -164.3 / -96.1
   * - ``axi1``
     - B
     - 236.3 / 121.3
     - 319.6 / 175.7
     - 354.6 / 213.5
     - -192.4 / -105.9
   * - ``axi2``
     - AR
     - 174.2 / 79.5
     - 331.0 / 183.4
     - 304.6 / 186.9
     - -208.0 / -110.1
   * - ``axi2``
     - R
     - 242.5 / 125.1
     - 327.5 / 180.3
     - 402.4 / 236.1
     - -173.0 / -89.5
   * - ``axi2``
     - AW
     - 190.9 / 94.0
     - 312.5 / 180.1
     - 381.1 / 236.7
     - -182.1 / -100.4
   * - ``axi2``
     - W
     - 124.9 / 65.1
     - 371.8 / 201.8
     - 412.1 / 277.8
     - -163.7 / -95.8
   * - ``axi2``
     - B
     - 237.7 / 122.0
     - 321.2 / 176.4
     - 355.5 / 214.0
     - -193.6 / -107.1
   * - ``axi3``
     - AR
     - 172.0 / 79.0
     - 330.3 / 183.1
     - 305.0 / 187.2
     - -208.4 / -110.4
   * - ``axi3``
     - R
     - 241.7 / 124.7
     - 326.7 / 179.9
     - 404.8 / 237.3
     - -174.6 / -90.8
   * - ``axi3``
     - AW
     - 190.4 / 93.7
     - 312.9 / 179.7
     - 382.0 / 237.2
     - -183.0 / -100.9
   * - ``axi3``
     - W
     - 122.9 / 64.4
     - 370.8 / 201.3
     - 413.5 / 278.6
     - -165.1 / -96.5
   * - ``axi3``
     - B
     - 236.6 / 121.3
     - 320.0 / 175.7
     - 356.1 / 214.3
     - -194.0 / -106.8

Each port has the same groups. AR has 48 timed outputs and 10 tied ones
(``arid``, ``arsize``, ``arburst`` and ``arlen[0]``), and AW has 43 timed
and 15 tied (``awid``, ``awsize``, ``awburst`` and ``awlen[7:2]``). R has
``rready`` and 260 timed inputs, W has 290 outputs and ``wready``, and B
has ``bready`` and 3 timed inputs. ``rid`` and ``bid`` reach no check,
since the slice ignores both (Interface specification, AXI4 manager
ports), and have no figure. A tied output is a tie cell behind a port
buffer and never changes.

At SS every output has settled by 371.8 ps (``axi2_wvalid``) and none
changes before 122.9 ps (``axi3_wdata[247]``). At FF the figures are
201.8 ps and 64.4 ps. The inputs need at most 413.5 ps of setup at SS
(``axi3_wready``) and 278.6 ps at FF. None needs hold: each may change at
least 160.6 ps before the edge at SS and 88.3 ps before it at FF. Every
group meets the top SDC's budgets of 450 ps a side, which allow 459 ps
(909 ps less 450 ps) for settled outputs and for input setup. ``wready``
of each port, with 45.5 to 46.9 ps of it to spare at SS, is the tightest.
We checked four of these figures against sign-off's own slacks of the
run: ``axi3_wready`` setup and ``axi2_wvalid`` output setup at SS,
``axi0_awready`` hold at SS and ``axi3_wdata[247]`` output hold at FF.
Each gives the table's figure.

L2 runs each port on that port's forwarded clock as it arrives, so its
budget counts from the same edge at the block's pin:

* Data from the block travels beside the clock, so only the skew between
  the chip's data and clock wires adds to the figures. The skew, L2's input
  path and its setup, less L2's clock insertion, must fit in 909 ps less
  the "settled by" figure (537.2 ps at SS). L2's hold and clock insertion,
  less the skew and its input path, must stay below the "change from"
  figure (64.4 ps at FF).
* Data to the block makes the round trip. The clock's wire to L2, L2's
  clock insertion and clock-to-output and the data's wire back must
  together reach the block's pin within 909 ps less the setup figure:
  495.5 ps at SS for ``wready`` and more for every other input. The hold
  figures are negative, so any such launch meets them.

Scan
----

With ``test_mode`` and ``scan_en`` high the PLL is bypassed, ``ref_clk``
clocks every register through the clock muxes, the reset synchronizers pass
``rst_n`` straight through, and the forwarded clocks are held off. The
chains shift on ``ref_clk`` at up to 100 MHz, and each captures in the
register order of its stitching, which is written with the layout. With
``test_mode`` high and ``scan_en`` low the registers work as in function on
``ref_clk``, and one ``ref_clk`` edge with ``rst_n`` low resets the design.
``scan_out`` is undefined while ``test_mode`` is low.

.. list-table:: Scan chains (our own scan check, Release 2.3 run)
   :header-rows: 1

   * - Chain
     - Where
     - Flops
     - Run
   * - 2s
     - slice s, south half
     - 5,364
     - place-slice cd133be4
   * - 2s+1
     - slice s, north half
     - 5,365
     - place-slice cd133be4
   * - 8, 9, 10
     - spine, the clk_core flops split by height
     - 1,391, 1,391, 1,389
     - place-top cf753755
   * - 11
     - spine, the hclk flops, a DLLx1 lockup latch, then the clk_ref flops
     - 377
     - place-top cf753755

Our scan check read the final netlists of the Release 2.3 run. It found all
47,464 scan flops on the twelve chains, and each chain shifted 256 bits
through in as many clocks as it has flops. The Run column names the stage
that stitched each chain. The longest chain takes 5,365 shift
cycles, 53.65 us at 100 MHz. Every scan flop is an SDFH with only a QN
output, so the data inverts at each flop and a chain of odd length returns
its data inverted. The slice restitches its chains by clock leaf after the
clock tree, into chains of the same lengths. The flops without a scan twin
stay off the chains, three in each slice (the two stages of its reset
synchronizer and the forwarded clock's enable) and nine in the spine (the
four reset synchronizers and the clk_ref lock register, which its domain's
reset clears without a clock), as runs scan-slice 0ad02b57 and scan-top
860f515c report.

Cell counts
-----------

.. list-table:: Standard cells at synthesis, without SRAMs and the PLL (Release 2.3 run)
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesized
     - Run
   * - slice
     - about 21,000
     - 39,714
     - synth-slice dc2801fc
   * - spine
     - about 16,000
     - 24,981
     - synth-top 3ab952ea
   * - four slices and the spine
     - about 100,000
     - 183,837
     -

At synthesis the slice is about 1.9 times the requirements' estimate, the
spine about 1.6 times and the whole about 1.8 times. Sign-off's size check
counts the cells without buffers and ties, and it passed at both levels.

.. list-table:: Sign-off's size check (Release 2.3 run)
   :header-rows: 1

   * - Level
     - Cells, buffers and ties aside
     - Planned
     - Limit
   * - slice
     - 37,008
     - 42,000
     - 63,000
   * - spine
     - 22,284
     - 32,000
     - 48,000
   * - four slices and the spine
     - 170,316
     -
     -

The module counts in the next two paragraphs are read from the synthesis
statistics of runs synth-slice dc2801fc and synth-top 3ab952ea in the
Release 2.3 run.

We set ``LOOKUP_TAGS`` to 16, the low end of its range, so the parameter
cannot make the design any smaller. The requester with its tag table is
3,257 cells of the slice, and the first syntheses of the slice differed by
about 1,000 cells between 32 tags and 16. Synthesis keeps all sixteen tag
entries, and the bench's runs issue tags 0 to 8 only (Houlton-ASC
specification, Lookup path).

Most of the size is storage, which the slice holds in flops outside its
six SRAMs. A slice has 10,732 flops, of which 4,210 are in the two packers
and 2,544 in the rewriter, and about 3.7 cells for each flop in all. The
two packers come to 15,602 cells and the rewriter to 7,872. In the spine
the crossbar with its four ingress queues and sixteen arbiters takes 17,861
of the 24,981 cells.
