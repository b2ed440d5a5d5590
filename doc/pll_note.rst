Note to the cluster PLL's analog designers
==========================================

The cluster PLL ``cluster_pll`` sits as ``u_pll`` in the southwest corner
of ``asc_top``, placed R0 with its origin at (2.160, 2.160) um in the die
and its signal pins facing north. It multiplies the 100 MHz ``ref_clk`` by
MULT, 11 after reset, to make the 1.1 GHz core clock ``clk_core``. We build
the top on the project's own views of the PLL, an abstract, Liberty at SS,
TT and FF, a blank layout and a ports-only netlist (Hand-off views, PLL
views). Their timing is specified and not characterized, so every figure
below that passes through the PLL rests on the Liberty as we wrote it.

Every figure that a run measured in this note comes from the Release 1.0
run, which ran ``make signoff`` from a clean checkout of commit 827e583
into an empty build folder, from 22:37 UTC on 2026-12-23 to 02:09 UTC on
2026-12-24. The PLL's pins, outline and Liberty arcs come from the PLL
views of that commit. Slack, clock, drop and bench figures come from
the Release 1.0 run's sign-off of the top. Placement, blockage and power
grid figures come from the top's flow reports and final database in the
same run. A figure that comes from a single stage of the flow names that
stage's run, for instance run cts-top 078ad4cb.

The sign-off's verdict on the top is open. Twenty-six checks pass, and
the slack and electrical checks are open on paths and pins elsewhere in the
top. No open item lies on a PLL pin, and every slack at the PLL's pins
below is positive.

Pins and timing
---------------

The nine signal pins are M4 rectangles of 0.24 by 0.12 um on the north
edge, 1.44 um apart, the first 9.12 um from the PLL's west edge. Each
control input is taken on the rising edge of REFCLK.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - x from the PLL origin (um)
     - Connects to
     - Constraint in the Liberty
   * - REFCLK
     - 9.12
     - ``ref_clk`` through the clk_ref tree
     - clock, 1 fF
   * - EN
     - 10.56
     - ``u_pll_ctrl`` register on ``clk_ref``
     - setup 300 ps, hold 100 ps to REFCLK, 0.5 fF
   * - MULT[0] to MULT[4]
     - 12.00 to 17.76
     - ``u_pll_ctrl`` registers on ``clk_ref``
     - setup 300 ps, hold 100 ps to REFCLK, 0.5 fF
   * - LOCK
     - 19.20
     - the lock register on ``clk_ref``
     - 400 ps after REFCLK for both edges at any load and slew, at most
       32 fF
   * - CLKOUT
     - 20.64
     - ``u_core_clkmux``
     - no arc, at most 32 fF and 60 ps of transition

The setup, hold and LOCK figures are the same at every corner. Only the
supply, LOCK's transition and the leakage follow the corner.

``clk_core`` is defined on CLKOUT with a source latency of 60 ps. The
Liberty has no arc from REFCLK to CLKOUT, so no path between them is timed.
Every path between ``clk_core`` and the other clocks is bounded with clock
latency ignored, so the 60 ps enters none of those checks, and the core
clock's insertion budget leaves it out (Houlton-ASC specification, Clock
tree).

In the Release 1.0 run, CLKOUT drives one AO22x2 input of the core clock
mux, which sits about 8 um north of the pin, just outside the halo, and
one straight M5 wire joins them. In the sign-off's timing reports of func
mode the load reads 1.02 to 1.14 fF at SS and 1.13 to 1.25 fF at FF.
Timing takes CLKOUT's transition as zero, because the Liberty gives it no
arc, and the clock as a square wave of 909 ps with a 50% duty cycle.

``ref_clk`` enters on the south edge of the die at x 32.2 um, just east of
the PLL. Its tree feeds REFCLK, both clock muxes' ``ref_clk`` inputs, and
the twelve clk_ref registers behind a chain of HB4 delay cells, which
balances that tree against the core tree in scan mode. The Release 1.0
run puts ten HB4 stages ahead of the clk_ref registers and five on the
hclk mux's ``ref_clk`` input (run cts-top 078ad4cb).

In the sign-off's reported paths, REFCLK's path from the ``ref_clk`` port
runs through a BUFx12f, eight BUFx12 delay buffers and two BUFx12 tree
buffers. The clock edge reaches REFCLK 280.2 ps after the edge of
``clk_ref`` at SS, with 29.6 ps of transition, and 169.1 ps after it at FF,
with 24.2 ps. The sign-off's clock arrivals put the twelve clk_ref
registers' clock pins at 770.9 to 771.4 ps at SS and at 428.2 to 428.8 ps
at FF, so they are clocked about 490 ps later than REFCLK at SS and about
260 ps later at FF.

The control registers sit about 130 um east of the PLL's pins, in the
channel between slice 0 and the spine, at x 157 to 161 um and y 49 to
53 um in the Release 1.0 run's final database. In the sign-off's reported
path MULT[0] crosses that distance through an inverter and a BUFx2.
MULT[0] to MULT[4] arrive with 86 to 197 ps of transition at SS and 51 to
148 ps at FF in the reported paths. EN is not among the reported paths, so
we have no transition for it. LOCK drives one BUFx2, 1.82 fF in all, with
15.6 ps of transition at SS.

The table gives the slack at each pin as the sign-off of the Release 1.0
run records it for func mode, at SS and at FF.

.. list-table:: Slack at the PLL pins (Release 1.0 run, commit 827e583, sign-off of the top, func mode)
   :header-rows: 1

   * - Pin
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - EN
     - 8,933.5 ps
     - 9,280.6 ps
     - 450.3 ps
     - 191.4 ps
   * - MULT[0]
     - 8,834.8 ps
     - 9,220.8 ps
     - 534.4 ps
     - 245.0 ps
   * - MULT[1]
     - 8,900.2 ps
     - 9,259.9 ps
     - 476.6 ps
     - 210.2 ps
   * - MULT[2]
     - 8,899.7 ps
     - 9,258.8 ps
     - 475.3 ps
     - 211.0 ps
   * - MULT[3]
     - 8,885.8 ps
     - 9,254.8 ps
     - 487.1 ps
     - 214.4 ps
   * - MULT[4]
     - 8,904.1 ps
     - 9,267.6 ps
     - 472.4 ps
     - 202.7 ps
   * - LOCK, at the lock register
     - 9,710.1 ps
     - 9,631.2 ps
     - 16.3 ps
     - at least 61.2 ps
   * - REFCLK, CLKOUT
     - clock pins, no check
     -
     -
     -

Sign-off records the worst path of each endpoint. At FF the lock register's
worst hold path starts at the clk_ref reset synchronizer, with 61.2 ps, so
the path from LOCK holds by at least that much. The 16.3 ps at SS is the
worst hold of the whole top in func mode at that corner. The check takes
LOCK 380 ps after REFCLK (400 ps less the 5% early derate), and it passes
with the five hold buffers that the flow put on LOCK's path, beside one
placement buffer and the gate in front of the register.

Keep-out
--------

.. figure:: ../runs/pll_corner.png
   :width: 400

   The PLL corner of the Release 1.0 top (its final database, 0 to 60 um in
   x and 0 to 50 um in y), drawn by OpenROAD in batch with the supply
   straps shown. The PLL is the dark red block with its halo hatched around
   it.

The figures in the text and tables below come from the Release 1.0 run's
flow reports and final database.

* Placement keeps an 8 um halo on every side of the PLL. The rows are cut
  by it, so no cell, tap or end cap lands there, and the Release 1.0 run's
  final database has none. On the west and south the halo reaches the die
  edge.
* A routing blockage covers M1 to M5 over the whole PLL, in 33 boxes (run
  floorplan-top 0e37575d). It leaves open the window over the signal pins
  on M4 and M5, from x 10.800 to 23.520 um in the die and 0.48 um deep at
  the north edge, and on M5 the eight supply straps. This matches the
  PLL's own obstructions.
* M6 and above are not blocked. Over the PLL they carry the VDDA and VSSA
  grid on M6 to M9 (below). In the Release 1.0 run's final database no
  signal or clock wire crosses the PLL on M6 or M7. The only signal metal
  over it is the nine pin nets, each a short M5 wire inside the window with
  one via down to its M4 pin.
* The core grid keeps at least 8.05 um from the PLL on every layer (run
  pdn-top c82b2eb3, read in the Release 1.0 run's final database). The
  rails and the M5 to M7 shapes stop 8.05 to 8.34 um away, and the M8 and
  M9 straps 9.0 um or more. No VDD or VSS bump lies over the PLL or its
  halo.

VDDA and VSSA
-------------

Each supply has one bump over its own bus. The buses are cut out of the
core grid together with the PLL and its halo, and never join it.

The table gives the analog grid as the Release 1.0 run's final database
holds it.

.. list-table:: Analog supplies (Release 1.0 run, run pdn-top c82b2eb3, die coordinates in um)
   :header-rows: 1

   * - Layer
     - VDDA
     - VSSA
   * - Bump, 16 um
     - pad 0 to 16 by 0 to 16, moved into the die from the bus centre
     - pad 18.36 to 34.36 by 12.36 to 28.36, centred on the bus
   * - M9 bus
     - five 1.6 um straps at 2.1 um pitch, x 2.36 to 12.36, y 2.36 to
       12.36
     - five 1.6 um straps at 2.1 um pitch, x 21.36 to 31.36, y 15.36 to
       25.36
   * - M8 bus
     - five 1.6 um straps across the M9 ones, on the same square
     - five 1.6 um straps across the M9 ones, on the same square
   * - M7
     - three 0.544 um straps over the pin column, y 2.36 to 26.67
     - three 0.544 um straps over the pin column, y 4.37 to 25.39
   * - M6
     - ten 0.544 um straps at 2.56 um pitch across the pin column
     - nine 0.544 um straps at 2.56 um pitch across the pin column
   * - PLL pins, M5
     - four 0.408 um straps, x 4.176 to 6.024, y 3.24 to 26.19
     - four 0.408 um straps, x 28.320 to 30.168, y 3.24 to 26.19

Each bus thus carries 8 um of metal on M9 and again on M8, the width the
specification asks for (Houlton-ASC specification, Power).

The sign-off's IR check of the Release 1.0 run gives the drop on each
analog supply, and both pass.

.. list-table:: Static drop with the PLL at 3 mW (Release 1.0 run, commit 827e583, sign-off of the top)
   :header-rows: 1

   * - Supply
     - Limit
     - Drop
     - Worst point (um)
   * - VDDA
     - 1.6%
     - 2.44 mV, 0.35%
     - 5.1, 14.7, on the VDDA pin column
   * - VSSA
     - 1.6%
     - 1.25 mV, 0.18%
     - 29.2, 14.7, on the VSSA pin column

The analysis is static at 0.70 V, with the PLL drawing 3.00 mW and each
supply fed over the five pin shapes of its bump on M9. It covers the top's
metal down to the PLL's pins and nothing inside the PLL.

What the figures rest on
------------------------

These notes hold only while the PLL keeps the following. A change to any
of them needs the top's floorplan and power grid run again, and new
figures.

* The outline of 30.024 by 25.110 um, which is 556 sites by 93 rows, so
  that the cut rows stay whole. At our origin, a multiple of 48 nm, each M4
  pin holds two tracks.
* The nine signal pins in their order, on M4, at the sizes and positions
  above. The window in the blockage, the clock mux beside CLKOUT and the
  routes to the pins follow them.
* VDDA and VSSA as four 0.408 um straps each on M5 at 0.48 um pitch, from
  1.08 to 24.03 um in y, VDDA from x 2.016 um and VSSA from x 26.160 um of
  the PLL. Our M6 straps land on them.
* Obstructions on all of M1 to M3, and on M4 and M5 except the window and
  the straps. The PLL claims nothing on M6 or above. If it needs any of
  those layers, or needs our signals kept off M6 and M7 over it, we need to
  know, since they are open to our routing and carry the analog grid.
* The Liberty arcs. EN and MULT have setup_rising of 300 ps and
  hold_rising of 100 ps to REFCLK, and these must hold for input
  transitions up to the 197 ps seen above. LOCK has a rising_edge arc of
  400 ps from REFCLK for both edges.
* LOCK changes only in step with REFCLK, 400 ps after its rising edge and
  not sooner. The register that takes it is a plain register on
  ``clk_ref``, not a synchronizer, and its hold at SS had 16.3 ps in the
  Release 1.0 run. If LOCK can change earlier, or at any other time, we
  need its earliest time to add hold delay, or a synchronizer.
* LOCK falls whenever EN falls or MULT changes. The core is held in reset
  only through the registered lock, so PLL_CTRL.EN cleared and a new MULT
  reach the core through LOCK alone.
* CLKOUT within its 60 ps of transition at a load of about 1.2 fF, with a
  50% duty cycle. We would like its actual transition and duty cycle, since
  the core tree was timed with an ideal edge there.
* 3 mW from VDDA to VSSA, the figure the static drop rests on.

Our behavioural model locks 16 reference edges after EN is high and MULT
is non-zero and steady, and drops LOCK in the same instant as a change of
either. The testbench runs on those assumptions. The design itself relies
on no lock time.

Lock loss and the forwarded clocks
----------------------------------

CLKOUT passes the core clock mux (``u_core_clkmux``, selected by
``test_mode``) into the core tree, then each slice's clock pin, the slice's
own tree and its forwarded-clock gate ``u_aclk_gate``, an ICG. From the
gate it leaves the slice on ``axi_aclk``, and the top's port buffer drives
it out on ``axi0_aclk`` to ``axi3_aclk``, the clocks L2 runs its four ports
on. The gate's enable is cleared asynchronously by the slice's core reset,
which is ``rst_n`` and the registered lock. After LOCK falls the clock
stops in three steps.

#. The lock register takes LOCK low on the first REFCLK rising edge at
   which LOCK reads low, at most one reference period after the fall.
#. The core reset falls at once, through gates and no register.
#. Each slice clears its gate's enable, and the ICG closes in the next low
   phase of its clock.

Until the gate closes, every edge that CLKOUT makes reaches L2 on all four
ports, whatever its frequency. The interface allows up to three reference
periods (30 ns) of this, and the RTL takes at most one. In the top's bench
of the Release 1.0 run (the sign-off's bench check, ``test=reset_core``,
with the model running on 10% fast for six reference periods after LOCK
fell), each port gave 12 unlocked edges, the last 9.4 ns after LOCK fell.

The gate passes CLKOUT's pulses as they come while it is open, so a short
pulse from the unlocked PLL reaches L2 and the core. The 30 ns are counted
from LOCK's fall, so we rely on LOCK falling as soon as CLKOUT leaves lock.

On relock with ``rst_n`` high, the core leaves reset and the forwarded
clocks start again before the system has reset L2. The system therefore
asserts ``rst_n`` on LOCK_LOST (Chip integration notes, Clocks).
