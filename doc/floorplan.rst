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

.. list-table:: Outline of run floorplan-slice FLOORPLAN_STAMP
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells from synthesis
     - CELLS cells, CELL_AREA um2
   * - Cells at 53%
     - CELL_AREA_53 um2
   * - SRAMs with 2 um halos (sum)
     - 7,597.1 um2
   * - SRAMs with halos, union in the core
     - BLOCKED um2
   * - Die
     - DIE um
   * - Core
     - CORE um
   * - Utilization at floorplan
     - UTIL %

The plan assumed 21,000 cells a slice. The netlist of run synth-slice
SYNTH_STAMP has four times as many, so the derived outline is larger than
140 by 130 um in both directions, and the top grows with it.

Macros
------

The macros are found by query (every instance whose master is a block) and
sorted by name into the rewriter buffers and the banks. Each is placed by
script with ``place_macro -exact`` and fixed.

.. list-table:: Macro placement of run floorplan-slice FLOORPLAN_STAMP
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
     - Pins face
MACRO_ROWS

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
channel, received their taps and end caps. In the placed slice of run
place-slice PLACE_STAMP no cell lies further than TAP_WORST um from a tap in
its own row.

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
     - 5.4
   * - M6
     - straps and supply pins, VDD and VSS 0.096 um apart
     - 0.288
     - 5.4

The SRAMs have their supply pins as M4 bars across the whole macro. A macro
grid connects them to the M5 straps that pass over the macro. The top feeds
the slice on its M6 pins, one pair every 5.4 um, so no point of a rail is
more than 2.7 um from a strap and the drop within the slice stays small
against the 0.4% (2.8 mV at the typical 0.70 V) that the specification
allots. IR_SENTENCE ``check_power_grid`` passes on VDD and VSS after the
grid is built and again after placement.

Scan
----

OpenROAD's ``scan_replace`` crashes on this kit, so the scan stage rebuilds
each DFFHQNx<n> as the SDFHx<n> of the same drive and Vt: the CLK, D and QN
nets are kept, SE goes to ``scan_en``, and SI loops back to the flop's own QN
until the chains are stitched. The two DFFASRHQNx1 of the reset synchronizer
have no scan twin and are left out. Run scan-slice SCAN_STAMP swapped
SWAPPED flops.

After global placement the flops are split at their median row into two
chains, ``scan_in[0]`` to ``scan_out[0]`` in the south half and
``scan_in[1]`` to ``scan_out[1]`` in the north half. Each chain is a
serpentine over eight bands: it starts at the middle of the slice beside the
scan ports, runs west and back east in turn, and ends at the east edge. The
SDFH flops have QN only, so every chain inverts from flop to flop. One clock
reaches every flop of the slice, so no chain changes clock tree and no
lockup latch is needed.

In the flow ``scan_en`` is left free (no case analysis), so the shift paths
are timed and get hold repair. It carries a fanout limit of 16 on its port,
so that repair builds a buffer tree; without it the slew repair strung a
chain of about 800 buffers through the slice.

Clocking
--------

``clk`` enters at mid-height of the east edge. The slice tree is not built in
this flow yet (it ends at placement), so the timing below is with an ideal
clock. The clock budget of the specification (Clock tree) gives the slice at
most 250 ps of insertion and 40 ps of skew from its clock pin. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's
default clock resistance is that of the lower layers. The slice routes on M2
to M6 (clock on M4 to M6) and its supply pins are on M6.

Timing after placement
----------------------

Timing is reported at SS with the SDC's 5% derates (10% on the SRAMs), 30 ps
of setup and 8 ps of hold uncertainty, and placement parasitics.

TIMING_TABLE

WORST_PATH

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
``scan-slice`` and ``place-slice``, each after the one before. A stage runs
only when the SHA-256 digest of its inputs (its scripts, the SDC, the RTL or
netlist, and the previous stage's stamp) differs from its stamp, or its
database is missing. ``make ci-flow`` runs them all and then
``check_floorplan.tcl``, and fails on any of these:

* a ``check_setup`` finding in the place stage, unconstrained endpoints
  included;
* an STA warning that a name was not found, in any stage log (the SDC uses
  no ``-quiet``);
* ``check_placement``, or a macro outside the core, off the grid or
  overlapping another;
* ``check_power_grid`` on VDD or VSS, after the grid and after placement;
* any line of ``check_floorplan.tcl``.

STAGE_TABLE

Open points
-----------

OPEN_POINTS
