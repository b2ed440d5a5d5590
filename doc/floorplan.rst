Slice floorplan, clocking and power
===================================

The slice is a hard block of six SRAMs and its logic, built once and placed
four times at the top. The AXI port is on its west (outer) edge and every
spine port on its east edge. The two rewriter buffers stand behind the AXI
logic with their pins facing west, and the four offset banks form a 2 by 2
block near the spine edge with their pins facing a central channel. These
notes record how the outline, the macro and pin placement, the power grid and
the scan chains are made, and what the runs gave. Each figure names the run
that made it: a make target and the first eight hex digits of its stamp,
which is the digest of the stage's inputs.

Outline
-------

The Houlton-ASC specification (Floorplan) derives the slice outline from the
first synthesis: standard-cell area divided by 0.53, plus the six SRAMs with
their halos. The floorplan stage computes it from the netlist it reads.

* The height follows the aspect ratio of the planned 140 by 130 um and is
  rounded to 2.16 um, which is 8 rows and 45 M4 tracks.
* The width is then solved so that the free area (core less the union of the
  macros grown by their halos, clipped to the core) holds the cells at 53%.
  It is rounded to 1.728 um, a common multiple of the site (0.054 um) and of
  the vertical track pitches of M1 to M7, so that the mirrored copies stay on
  the same grid.
* The core is inset 2.16 um from the die on every side.

.. list-table:: Outline of run floorplan-slice 9568633f
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells from synthesis
     - 39,757 cells, 5,737.7 um2
   * - Cells at 53%
     - 10,825.8 um2
   * - SRAMs with 2 um halos (sum)
     - 7,597.1 um2
   * - SRAMs with halos, union in the core
     - 7,284.4 um2
   * - Die
     - 141.696 x 136.080 um
   * - Core
     - 137.376 x 131.760 um
   * - Utilization at floorplan
     - 53.05 %

The plan assumed 21,000 cells a slice. The netlist of run synth-slice
26561cab has 39,757 (with clock gates inferred and ``LOOKUP_TAGS`` at 16),
so the derived outline is a little larger than 140 by 130 um in height.

Macros
------

The macros are found by query (every instance whose master is a block) and
sorted by name into the rewriter buffers and the banks. Each is placed by
script with ``place_macro -exact`` and fixed.

.. list-table:: Macro placement of run floorplan-slice 9568633f
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_rewriter/u_rbuf_lo/u_ram``
     - fakeram7_64x256
     - R0
     - 28.836, 2.160
     - west
   * - ``u_rewriter/u_rbuf_hi/u_ram``
     - fakeram7_64x256
     - R0
     - 28.836, 49.680
     - west
   * - ``u_bank0/u_ram/u_ram``
     - fakeram_256x64
     - MY
     - 84.132, 25.920
     - east, into the bank channel
   * - ``u_bank1/u_ram/u_ram``
     - fakeram_256x64
     - MY
     - 84.132, 69.120
     - east, into the bank channel
   * - ``u_bank2/u_ram/u_ram``
     - fakeram_256x64
     - R0
     - 112.806, 25.920
     - west, into the bank channel
   * - ``u_bank3/u_ram/u_ram``
     - fakeram_256x64
     - R0
     - 112.806, 69.120
     - west, into the bank channel

* Macro x is on the site grid (0.054 um) and macro y on 2.16 um, which puts
  the rows and the SRAM pins (all on M4, on a 0.048 um pitch from the macro
  origin) on the M4 tracks.
* Stacked macros cannot abut, because their heights (42.0 and 46.8 um) are
  not multiples of 2.16 um. The upper one sits on the next 2.16 um step,
  which leaves a gap of 1.2 um between banks and 0.72 um between the rewriter
  buffers, covered by the halos.
* A stack is centred in the core when both of its ends then leave at least
  20 um, and is otherwise flush with the south core edge.
* The bank block keeps 10 um from the east core edge for the boundary
  registers of the spine ports. The central channel between the bank columns
  is 12 um before snapping, and the gap between the rewriter buffers and the
  bank block is 22 um. The AXI strip west of the buffers takes the rest of
  the width.

Halos, channels and taps
------------------------

Every SRAM carries a 2 um halo (an instance halo in the database), and the
rows are cut by the same 2 um around each macro, so no cell is placed in a
halo.

A channel is the gap on one side of a macro up to the nearest macro facing it
or up to the core edge, when that gap is under 20 um. Every channel must be
at most 12 um wide, and the bank columns must face each other across one.
Wider gaps are open placement area.

The platform's tap rule is used (TAPCELL_ASAP7_75t_L every 25 um, and as end
caps). The short rows beside the macros, down to the 8 um left in the bank
channel, received their taps and end caps. The distance from each cell to a
tap is judged by sign-off's placement check, which CI runs with ``--early``
on the placed slice.

Pins
----

Pins are placed by ``place_pins`` on M4 and M6 (the horizontal layers) with
one region per interface group, sized in proportion to its pin count. The
groups on each edge run south to north.

.. list-table:: Pin groups
   :header-rows: 1

   * - Edge
     - Group, south to north
     - Pins
   * - West
     - AXI R, AR, B, AW, W
     - 682
   * - East
     - bank 0 and bank 2 ports; ``cfg_node_base`` and ``cfg_leaf_base``;
       ``xreq`` and ``xrsp``; ``clk``, ``rst_n``, ``ctl_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``; ``sts_*``; the other ``cfg_*``;
       bank 1 and bank 3 ports
     - 1,109

The middle group is only 11 pins, so ``clk`` lands within about 1 um of the
mid-height of the east edge. Bank k of a four-bank bus owns bits k*W/4 to
(k+1)*W/4-1 of it, and its group sits level with its bank.

Power grid
----------

.. list-table:: Slice grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps, VDD and VSS 0.072 um apart
     - 0.12
     - 2.7
   * - M6
     - straps and supply pins, VDD and VSS 0.096 um apart
     - 0.288
     - 5.4

The SRAMs have their supply pins as M4 bars across the whole macro. A macro
grid connects them to the M5 straps that pass over the macro. The top feeds
the slice on its M6 pins, one pair every 5.4 um. The specification allots
the slice 0.4% of static drop (2.8 mV at the typical 0.70 V). With M5 at the
M6 pitch, the first routed slice dropped 0.49% on VDD and 0.42% on VSS in
sign-off, worst beside clock buffers in the middle of the slice, where the
rails carried their current up to 2.7 um to a strap. The M5 pitch is now
2.7 um, which halves that run and doubles the via stacks from the rails, for
about 14% of the M5 tracks. ``check_power_grid`` passes on VDD and VSS after
the grid is built and again after placement.

Scan
----

OpenROAD's ``scan_replace`` crashes on this kit, so the scan stage rebuilds
each DFFHQNx<n> as the SDFHx<n> of the same drive and Vt: the CLK, D and QN
nets are kept, SE goes to ``scan_en``, and SI loops back to the flop's own QN
until the chains are stitched. The two DFFASRHQNx1 of the reset synchronizer
have no scan twin and are left out. Run scan-slice ba17f9e8 swapped
10,689 flops.

After global placement the flops are split at their median row into two
chains, ``scan_in[0]`` to ``scan_out[0]`` in the south half and
``scan_in[1]`` to ``scan_out[1]`` in the north half, each a serpentine over
eight bands from the east edge. After the clock tree each chain is stitched
again, clock leaf by clock leaf in the same serpentine, so that most links
join registers on one leaf buffer (8,800 of 10,687 in run cts-slice
d00d7c6f). Links across leaves had missed hold at FF almost everywhere. The
SDFH flops have QN only, so every chain inverts from flop to flop. One clock
reaches every flop of the slice, so no lockup latch is needed.

In the flow ``scan_en`` is left free (no case analysis), so the shift paths
are timed and get hold repair. It carries a fanout limit of 16 on its port,
so that repair builds a buffer tree; without it the slew repair strung a
chain of about 800 buffers through the slice.

Clocking
--------

``clk`` enters at mid-height of the east edge. Gates with more than 64
loads are cloned, and the tree is built from the clock port without the
builder's balancing of gated against free branches. Each subtree then gets
delay buffers down to a target latency, the 95th percentile of the
registers' latency as built (``flow/asc_slice/clock_tree.tcl``). The run
record ``slice_clock_tree.rst`` gives the trials. Clock wires are estimated
on M5 (``set_wire_rc -clock -layer M5``), because the platform's default
clock resistance is that of the lower layers. Only the root nets keep double
spacing. The slice routes on M2 to M6 (clock on M4 to M6) and its supply pins
are on M6.

.. list-table:: Clock tree of run cts-slice d00d7c6f, at SS with placement parasitics
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
   * - Register latency from ``clk``, 1st to 99th percentile
     - at most 250 ps
     - 354.6 to 382.9 ps (missed)
   * - Spread of register latency, 1st to 99th percentile
     - at most 40 ps
     - 28.3 ps
   * - Latest clock pin (an SRAM)
     -
     - 413.4 ps
   * - Clock buffers, of them in the trim
     -
     - 3,183, 1,524

The insertion misses the plan's 250 ps by about 120 ps. A gated register
sits behind the root buffer, three levels of the tree, a leaf buffer, its
clock gate and two levels below the gate. Larger leaf clusters made the
spread worse in trial runs.

Timing after placement
----------------------

Timing is reported at SS with the SDC's 5% derates (10% on the SRAMs), 30 ps
of setup and 8 ps of hold uncertainty. Hold after the tree is at FF.

.. list-table:: Slice timing, commit f59c4c5
   :header-rows: 1

   * - Stage (run)
     - Parasitics
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
   * - place-slice 1d281731
     - placement, ideal clock
     - +53.3 / 0 ps
     - +9.6 ps / not run
   * - cts-slice d00d7c6f
     - placement, propagated clock
     - +13.3 / 0 ps
     - +15.9 / +0.1 ps
   * - grt-slice b0973797
     - global route
     - +7.2 / 0 ps
     - +14.7 / +1.4 ps

After global routing the worst setup paths run from
``u_rewriter/word_done`` to the clock-gate enables of the leaf packer
(+7.2 ps). Detailed routing has not converged yet: its first pass left
32,210 violations, and the second pass took about 30 minutes per half.

Utilization check
-----------------

``scripts/check_floorplan.tcl`` reads the placed database. Its utilization at
floorplan is the synthesized standard-cell area, which the floorplan stage
records in the database, divided by the core area less the union of the
macros grown by their halos and clipped to the core. Taps, port buffers,
repair buffers and the wider scan flops are left out, because they come
after the floorplan; the placed area is reported by the place stage instead.

Flow and checks
---------------

The stages run as ``make synth-slice``, ``floorplan-slice``, ``pdn-slice``,
``scan-slice``, ``place-slice``, ``cts-slice``, ``grt-slice``,
``route-slice``, ``final-slice``, ``gds-slice`` and ``views-slice``, each
after the one before. A stage runs only when the SHA-256 digest of its
inputs (its scripts, the SDC, the RTL or netlist, and the previous stage's
stamp) differs from its stamp, or its database is missing. ``make ci-flow``
runs them through placement and then ``check_floorplan.tcl``, and fails on
any of these:

* a ``check_setup`` finding in the place stage, unconstrained endpoints
  included;
* an STA warning that a name was not found, in any stage log (the SDC uses
  no ``-quiet``);
* ``check_placement``, or a macro outside the core, off the grid or
  overlapping another;
* ``check_power_grid`` on VDD or VSS, after the grid and after placement;
* any line of ``check_floorplan.tcl``.

Open points
-----------

* Clock insertion of 355 to 383 ps against the planned 250 ps.
* Detailed routing, fill, GDS, extraction and the hand-off views: the
  stages exist and the router has not converged (see above).
* The drop within the slice (sign-off ``ir``) needs the routed slice.
