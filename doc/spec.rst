Houlton-ASC specification
=========================

Houlton-ASC compacts one BVH treelet of up to 4,096 node slots of 64 bytes
for a GPU cluster, and carries the cluster PLL. Four slices each own a quarter
of the slots and stream them from L2 over their own 256-bit AXI4 manager
port, one slot every two cycles, so the engine moves two slots per cycle in
each pass. A vertical spine between the slice columns holds the lookup
crossbar, the scan of slice totals, the treelet sequencer, the PLL control and
the AHB-Lite port. The core runs at 1.1 GHz (909 ps) from the PLL.

This document refines the plan. The customer's document, *Requirements:
cluster PLL and acceleration-structure compaction engine*, sets the targets.
What is seen at the ports and registers is in the interface specification
(``interface.rst``), which the testbench and the reference model follow.

Names
-----

.. list-table::
   :header-rows: 1

   * - What
     - Name
   * - Levels
     - ``asc_slice`` (hardened, placed four times), ``asc_top``
   * - Slice instances
     - ``u_slice0`` SW, ``u_slice1`` NW, ``u_slice2`` SE (mirrored),
       ``u_slice3`` NE (mirrored)
   * - PLL
     - macro ``cluster_pll``, instance ``u_pll``
   * - SRAMs
     - ``fakeram_256x64`` offset banks in ``u_bank0`` to ``u_bank3`` of each
       slice; ``fakeram7_64x256`` in ``u_rbuf_lo`` and ``u_rbuf_hi``
   * - Modes
     - ``func`` (test_mode 0, scan_en 0), ``scan`` (both 1, shift)
   * - Clocks
     - ``clk_core`` 0.909 ns, ``hclk`` 2.5 ns, ``clk_ref`` 10 ns, ``clk_scan``
       10 ns
   * - Corners
     - SS (0.63 V, 100 C) setup and hold, TT power, FF hold
   * - Sizing parameter
     - ``LOOKUP_TAGS``, outstanding lookups a slice, 16 to 48

The two passes
--------------

Pass one. Each slice reads its range in bursts of up to 64 slots and decodes
every header as beat 0 of its slot arrives. The size scan keeps two 28-bit
running sums, node bytes and leaf bytes. For every slot, live or empty, it
sends one write request that stores the sums before the slot, {leaf offset,
node offset}, in the slot's bank entry. An empty slot stores the dead marker,
56 ones. At the end each slice reports its two totals.

Scan. The sequencer forms the exclusive prefix of the four pairs of totals and
broadcasts all four bases to every slice.

Pass two. Each slice reads its range again in bursts of up to 8 slots. A burst
reserves its slots in the 64-slot rewriter ring when its AR is issued, so up
to eight bursts are in flight. Beat 0 and beat 1 of a slot are written to the
ring's two SRAMs. A live slot issues exactly one lookup when its header
arrives: an internal node the node offset of its child base, a leaf the leaf
offset of its own index. A child base of N or above gets no lookup and is
null at once. The response adds ``base[owner]`` to the offset, or gives the
null pointer for a dead marker or an uncorrectable entry. The rewriter retires
slots in old order once both beats are stored and the pointer is known,
patches the field, and hands the node part and the leaf records to egress.
Egress packs two streams of 32-byte beats and writes them in bursts of at most
four beats.

Every request, write or lookup, gets exactly one response. A slice ends a
pass when all its read beats have arrived, all its requests have responded,
all its write bursts have their B response, and its packers are empty. The
sequencer starts pass two only after all four slices end pass one.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingest
     - ``asc_ingest``
     - AR burst generator for both passes, R input register, header decode
       and both sizes, read-beat accounting, abort drain
   * - Size scan
     - ``asc_size_scan``
     - running sums, pass-one write requests, totals
   * - Requester
     - ``asc_requester``
     - credits (4), tag pool of ``LOOKUP_TAGS``, range check, xreq and xrsp
       boundary registers, base add, error record, latency monitor
   * - Bank port (4)
     - ``asc_bank_port``
     - bank_req boundary register, SEC-DED (64,56) encode, ``asc_ram_256x64``,
       read register, decode and correct, bank_rsp boundary register
   * - Rewriter
     - ``asc_rewriter``
     - 64-slot ring over ``u_rbuf_lo`` (bytes 0 to 31) and ``u_rbuf_hi``
       (bytes 32 to 63), pointer table, in-order retire, field patch
   * - Egress
     - ``asc_egress``, ``asc_packer``
     - node and leaf packers of two 4-beat bursts each, AW/W/B, burst
       accounting
   * - Control
     - ``asc_slice``
     - boundary registers for configuration and status, reset synchronizer,
       pass state

Slice data path
~~~~~~~~~~~~~~~

R beats are registered at the port and then used in one of two ways.

* Pass one: the header of beat 0 is decoded into kind, counts and both sizes
  in the stage after the input register, and the size scan adds them in a
  stage of its own. Beat 1 is dropped. The write request waits in a two-entry
  queue, and ``rready`` falls when the queue can't take another slot.
* Pass two: each beat goes to a two-entry beat queue in front of the ring. The
  ring SRAMs are single-ported, so their cycles are split by a free-running
  phase bit: in one phase ``u_rbuf_lo`` is written and ``u_rbuf_hi`` read, in
  the other the reverse. A beat waits at most one cycle for its phase, and
  retire reads beat 0 and then beat 1 of a slot on consecutive cycles. Each
  SRAM is busy every cycle at full rate.

The rewriter keeps, for each ring slot, a done flag and the rewritten pointer
(28 bits and a null flag) in flops, written by the requester's response. The
SRAM outputs go straight to a register, the patch has its own stage, and the
node and leaf parts leave as chunks of up to four 8-byte words a cycle.

Each packer appends chunks to a 32-byte beat at the stream's current address
with a rotating eight-word accumulator. A burst closes when it reaches the
end of its 128-byte window or the end of the stream. While at most one
burst waits for its W beats and no AW is offered, a packer also closes a
burst early with the complete beats it holds. The two packers share the AW
and W channels in the order their bursts close, and when both have a burst
ready in one cycle they take turns. A skid register sits behind the AW
outputs as behind the W outputs, so AWREADY only enables the output
registers and a burst can follow the last one in every cycle. Up to 32
bursts wait for their B, and up to four of them, in the order queue, for
their W beats (Throughput).

Lookup path
~~~~~~~~~~~

A request leaves the requester's boundary register at edge 0. Each edge below
is a register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 1
     - spine, requester side
     - ingress queue
   * - 2
     - spine, bank side
     - arbiter grants one request per bank per cycle
   * - 3
     - bank's slice
     - boundary register
   * - 4
     - SRAM
     - address captured (check bits encoded before it for a write)
   * - 5
     - bank's slice
     - read data captured
   * - 6
     - bank's slice
     - SEC-DED corrected, boundary register
   * - 7
     - spine, bank side
     - response captured
   * - 8
     - spine, requester side
     - routed by source
   * - 9
     - requester's slice
     - boundary register
   * - 10
     - requester
     - tag table read, latency recorded
   * - 11
     - requester
     - base added
   * - 12
     - rewriter
     - pointer written to the ring

Without conflicts a lookup takes 10 cycles, from edge 0 to edge 10, for
every pair of requester and bank. Edges 11 and 12 are the requester's own
stages and add the same two cycles to every lookup. The spine may add up to two repeater stages where placement shows a long
wire, equal for every pair, so the latency stays at most 13. Each requester's
queue offers one request at a time to the arbiter of its head's bank, so a
requester is granted at most once a cycle, receives at most one response a
cycle, and the response path needs no back-pressure. Demand is at most 0.5
requests a cycle a slice. The requester measures each lookup from edge 0 to
edge 10 and reports the least and most in the last job.

Tags. A tag names a pending request in the requester's table: the ring slot,
the owner of the looked-up slot, the field, and the issue cycle. Pass-one
writes take tags too, so the table also counts outstanding writes.
``LOOKUP_TAGS`` tags serve one slice. Four credits match the four entries of
the spine's ingress queue.

The requester picks its next tag a cycle ahead, the lowest tag in the pool at
that edge, and holds it apart until the request is sent. A tag whose response
arrives in that cycle returns to the pool only at the edge, so it is passed
over, and tag 1 can be issued while tag 0 is free. A request waits for a held
tag, so the pool's size affects only throughput.

A slice never has more than eight tags out of the pool when it sends a
request, so the highest tag it can pick is 8. The bound follows from the
credits and from the ingest's queue credits, with the spine as written (no
repeater stages). With edges counted from the send of a request, these are
the steps that set it:

* A request sent at edge s is granted at s + 2 or later, behind the ingress
  queue's register. A requester is granted at most once a cycle and in the
  order it sent.
* A request granted at edge g frees its credit for a send at g + 3 (the
  crossbar's credit register, the requester's return register and its
  credit count) and its tag for a pick at g + 9 (response at edge 9, pool
  updated at the next edge).
* After the first edge out of reset, a tag is picked only at an edge at
  which a request is sent.
* The ingest's free queue credits, the requester's queue entries, the
  headers between decode and queue, and the releases on their way always
  add to four. ``rready`` is high only while at least two credits are free.
  A beat taken at edge t is counted at t + 2 and can be sent at t + 3 in
  pass two, or at t + 4 in pass one. Header beats alternate with second
  beats.

For a pick at edge E to pass over tags 0 to 8, eight requests sent before E
must still be out besides the one sent at E. At most three of them can hold
a credit, since the send at E needs the fourth, so at least five were
granted from E - 8 to E - 3. The fifth of these needs a credit that the
other four free only if the first was granted at E - 8 and the fifth was
sent at E - 5. Five requests must then be sent from E - 5 to E. Whatever the
free queue credits at E - 6, and whether or not a request was sent at E - 6,
the requester holds or can take in at most four of them in time, so the pick
at E cannot pass over tags 0 to 8. The requester's tag-bound
test (``tests/test_tag_bound.py``) runs one requester with its ingest, size
scan and ingress queue under grants that are free in every cycle. It reaches
tag 8 and never tag 9 in either pass, and with the ingest patched to raise
``rready`` while one credit is free it sends tag 9. Repeater stages on the
response path would hold tags longer and need the bound derived again.

We set ``LOOKUP_TAGS`` to 16, the low end of its range. In the bench runs at
most eight tags of a slice were out at once and the highest tag issued was 8,
in the stress and reset_port runs (measured on a scratch copy with a display
added), and synthesis keeps all sixteen table entries. The first syntheses of
the slice (ORFS, WC corner, clock gates inferred) gave 39,627 cells at 32 tags
and 38,625 at 16, against the plan's estimate of 21,000. The workload run
takes the same 2,110 and 2,126 cycles for its two passes at either size, and
the run with 90-cycle lookups takes 2,177 for pass two at either size. Most of
the gap to the estimate is storage: 10,412 flops, each a scan flop of about
0.3 um2, and the logic around the packers' 2 x 32 word stores. The spine
synthesizes to 24,825 cells against its estimate of 16,000 (top synthesis in
the CI run of commit c56cb09).

Spine units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Crossbar
     - ``asc_xbar``
     - four ingress queues of four entries, 16 round-robin arbiters, bank
       request registers, response capture and return by source
   * - Scan of totals
     - ``asc_total_scan``
     - exclusive prefix of four pairs of 28-bit totals
   * - Sequencer
     - ``asc_sequencer``
     - idle, pass one, scan, pass two, done; abort; error collection; pass
       cycle counters; job handshake with the AHB port
   * - PLL control
     - ``asc_pll_ctrl``
     - clk_ref registers for EN and MULT, lock register, core reset
   * - AHB-Lite port
     - ``asc_ahb_regs``
     - subordinate, register file, START and PLL handshakes, interrupt
   * - Top
     - ``asc_top``
     - clock muxes, reset synchronizers, slices, PLL, wiring

Job handshake
~~~~~~~~~~~~~

START is a four-phase handshake. The AHB side raises ``job_request`` with
BUSY on an accepted START and holds the configuration stable. The sequencer
sees the synchronized request in idle, copies the configuration, runs the job
and raises ``job_done`` with its results held stable. The AHB side sees the
synchronized done, captures the results, sets DONE and drops the request. The
sequencer sees the request fall and drops done. BUSY is the request, or the
synchronized done, or the synchronized core-active level, so a new START
waits until the core is idle. An abort is a level from the AHB side, held
until the job ends.

Each side of the handshake is cleared by the other side's synchronized reset
as well as its own. A reset of either domain alone therefore replays nothing:
the core treats an hclk reset as an abort, and the AHB side treats a core
reset as the end of the job, with no results.

Clocks and resets
-----------------

* ``clk_core`` is defined on ``u_pll/CLKOUT`` with a source latency of 60 ps.
  It passes ``u_core_clkmux`` beside the PLL (select ``test_mode``, other
  input ``ref_clk``) and feeds the slices and the spine.
* ``clk_ref`` is the port ``ref_clk``, 100 MHz. It clocks the PLL reference
  and the PLL control registers. The PLL's static inputs have 300 ps setup
  and 100 ps hold to REFCLK, and LOCK is valid 400 ps after it, so LOCK is
  taken by a plain register on ``clk_ref``.
* ``hclk`` is the port, 400 MHz, asynchronous to both. In scan mode
  ``u_hclk_clkmux`` puts the hclk registers on ``ref_clk``, so one clock,
  ``clk_scan``, shifts every chain.
* No register resets asynchronously outside the reset synchronizers (the
  forwarded clock's enable is one of their stages) and the lock register,
  because ASAP7's scan flops have no reset pin. Control registers reset
  synchronously. Data registers whose contents are qualified by a valid bit
  have no reset, so that synthesis can gate their clocks with ICGx1 cells
  in place of enable muxes.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - hclk
     - clk_core
     - job request, abort, hclk reset
     - two-stage synchronizer
   * - hclk
     - clk_core
     - configuration
     - held while BUSY, copied on the synchronized request
   * - clk_core
     - hclk
     - job done, core active, core reset
     - two-stage synchronizer
   * - clk_core
     - hclk
     - results
     - held while done, captured on the synchronized done
   * - hclk
     - clk_ref
     - PLL_CTRL request, value
     - synchronizer, value held until acknowledged, reset by ``rst_n`` alone
   * - clk_ref
     - hclk
     - PLL_CTRL acknowledge, lock
     - two-stage synchronizer

Every crossing has a ``set_max_delay`` bound of one period of the faster clock.

Reset. ``rst_n`` is asserted asynchronously. The hclk domain's reset is
``rst_n`` and ``ahb_hresetn``, and its synchronized form drives
``ahb_rst_done``. The PLL_CTRL handshake on hclk (request, enable, multiplier
and the acknowledge synchronizer) has a reset synchronizer of its own on hclk,
``u_pll_reset_sync``, released by ``rst_n`` alone, so a fabric reset leaves a
request and its value held until acknowledged. The clk_ref domain's reset is
``rst_n``, and it clears the lock register without a clock. The core reset is
``rst_n`` and the registered lock, asserted asynchronously, so the core leaves
reset only once the clk_ref domain has left its reset and taken LOCK again,
however short the ``rst_n`` pulse. Each slice synchronizes the core reset
itself, and the spine has its own synchronizer. The core reset, both as it
enters the slice and as its synchronizer releases it, forces every AXI VALID
and READY output low through a gate, so nothing is offered or accepted before
lock, even with no clock and whatever state the synchronizer powers up in.

Lock loss is fatal to a job: LOCK_LOST is set (sticky, with irq) and the core
is held in reset until lock returns. AXI transfers in flight are lost, so
recovery from a lock loss while BUSY needs ``rst_n``, and the integration
notes require that ``rst_n`` also resets the L2 side. A lock loss while BUSY
is 0, such as a change of MULT while idle, loses nothing and needs no
``rst_n``.

Scan. With ``test_mode`` and ``scan_en`` high the PLL is bypassed, the reset
synchronizers pass ``rst_n`` through, and every clock gate is open except
the forwarded clocks' gates, which ``test_mode`` holds off, so a tester runs
the AXI side from ``ref_clk``. Chains are
stitched by location, two in each slice and four in the top, and never cross
a level boundary. In scan mode the clk_core tree is several hundred
picoseconds longer than the hclk and clk_ref trees, so a top chain either
stays on one tree or has a DLLx1 lockup latch at each change of tree.

Forwarded core clock
--------------------

L2 samples each AXI4 port on the clock that launched it, and ``clk_core`` is
made inside the block, so every AXI4 port carries its own copy of the core
clock: the slice output ``axi_aclk`` and the top outputs ``axi0_aclk`` to
``axi3_aclk``.

* The slice drives ``axi_aclk`` from its own tree through ``u_aclk_gate``
  (an ``asc_icg``) and a port buffer at the west edge, among the AXI pins.
  The gate's clock input is tapped high in the slice tree, so that the pin
  leads the mean clock arrival of the AXI port registers by the top's clock
  buffer and wire (about 50 ps at SS). The top buffers each slice's pin to its
  port in the edge strip beside that port's data buffers, and balances the
  port to within 10 ps of the AXI registers' mean.
* The gate's enable ``aclk_enable`` is one more stage of the slice's reset
  synchronizer: cleared asynchronously by the slice's ``rst_n`` and loaded
  with the synchronized reset on each edge of ``clk``. A reset closes the gate
  in the next low phase of ``clk`` without a clock edge, and the ICG's latch
  keeps the stop free of runt pulses. At power-up ``rst_n`` holds the enable
  clear, so L2 sees no edge of the unlocked PLL. In scan mode ``test_mode``
  holds the gate off.
* After lock loss the core reset follows the fall of LOCK within three
  reference periods (one in this RTL, through the registered lock), so L2
  can see up to 30 ns of the unlocked clock before the gate closes.
* After a lock loss with ``rst_n`` high, the forwarded clock starts again on
  relock, before ``rst_n`` has reset L2. The transfers in flight are lost
  either way, so after a lock loss while BUSY the system must assert
  ``rst_n`` before L2 acts on the restarted clock.
* Each ``axiN_aclk`` is a generated clock on its port (master ``clk_core``),
  and the port's AXI delays are given against it. The flow times SS and FF in
  one session, where a generated clock's latency mixes the corners, so its
  SDC names the same edge as ``clk_core`` with the port as reference pin.
* The forwarded clocks are endpoints of the core tree: insertion and skew
  across both levels include them.

Memories and cells
------------------

* SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
  ``asc_ram_256x64``, ``asc_ram_64x256``, ``asc_icg``, ``asc_clkmux``,
  ``asc_sync`` and ``asc_reset_sync``.
* Each SRAM's clock is gated with its chip enable, because the fakeram
  Liberty charges about 1.3 pJ on every clock edge.
* An SRAM output goes straight to a register: the fakeram clock-to-output is
  218 ps before derate.
* SEC-DED is a (64,56) Hsiao-style code: seven Hamming check bits over the 56
  data bits and one overall parity bit. A single-bit error (check bits
  included) is corrected, a double-bit error is flagged uncorrectable.

Floorplan
---------

The top is about 335 by 320 um; the origin is its southwest corner.

* South band, 45 um high: ``u_pll`` in the southwest corner with an 8 um
  placement halo and a routing blockage on M1 to M5 over it, the PLL control
  and clock mux north of its pin edge, the sequencer, AHB port and test logic
  east of it. The clock mux stands there. The placer puts the PLL control's
  registers in the channel between slice 0 and the spine instead, about
  125 um east of the PLL's pins (51 of its 52 cells at x 156 to 160 um, y 28
  to 49 um, after placement of the Release 2.1 run), since the lock-gated
  reset that it makes fans out to all four slices. Timing at the PLL's pins
  holds there with wide margins: EN and MULT are static after reset and
  taken on the 10 ns REFCLK, with at least 8,834 ps of setup and 450 ps of
  hold at SS, and LOCK reaches its register with 9,710 ps of setup and
  16.3 ps of hold at SS (Note to the cluster PLL's analog designers, Pins
  and timing, from the Release 1.0 run). Three placement regions that hold
  the control next to the PLL were tried and none is on main (Release 2.1
  run record). AHB and test pins sit on the south edge, and ``ref_clk`` and
  the VDDA and VSSA bumps beside the PLL. The scan ports of the north
  slices' chains (2, 3, 6 and 7) sit on the north edge above the spine,
  nearer their slices' scan pins.
* Spine, 30 um wide at the die centre, from the band to the north edge. The
  arbiters for banks 4s to 4s+3 sit beside slice s.
* Slices, about 140 by 130 um each at 53% starting utilization: slice 0 and
  slice 1 west of the spine (R0), slice 2 and slice 3 east (MY). Channels
  between stacked slices and between a slice and the spine are at most 12 um,
  as is the strip between a slice and the die edge that holds the top's AXI
  port buffers.
* Inside a slice: AXI ingest and egress along the outer edge, ``u_rbuf_lo``
  and ``u_rbuf_hi`` stacked behind them with pins facing the outer edge,
  header decode, size scan and rewriter control in the middle, and the four
  banks as a 2 by 2 block near the spine edge, pins facing a central channel
  of at most 12 um that holds the bank ports. The boundary registers for the
  spine ports lie along the spine edge. SRAMs block M1 to M3 and have pins
  on M4, so signals cross them on M5 and M6.

The slice outline is derived from the first synthesis in the run records:
standard-cell area divided by 0.53, plus the six SRAMs with their halos.

The top's outline follows from the slice's. The floorplan stage computes it
from the slice abstract it reads, and snaps every edge to a grid on which the
slice's rows and its M4 and M6 pins stay on the top's tracks: 1.728 um in x
(sites and the vertical tracks of M1 to M7) and 8.64 um in y (rows and the
M4 and M6 tracks).

* Width: two edge strips of 10.368 um (10 um snapped), two slices of
  141.696 um, two slice-to-spine channels of 10 um and the 30 um spine give
  354.240 um.
* Height: the south band of 43.2 um, the south slice (136.080 um), whose top
  snaps to 181.440 um, so that the stacked slices stand 2.16 um apart, the
  north slice, and a north edge strip of 10.8 um give 328.320 um.
* The core is inset 2.16 um (8 rows) on every side: 2.160 to 352.080 um by
  2.160 to 326.160 um.

With the slice at 53.05% starting utilization (run floorplan-slice
9568633f), run floorplan-top 82a2ba43 gave that die,
against the plan's about 335 by 320 um: the slice is 141.7 um wide, not 140,
and the channels and strips keep their planned widths.

Clock tree
----------

The trunk runs from the clock mux north along the spine centre to the point
midway between the north and south slice clock pins, and splits there as an
H to the four slice clock pins, which sit at equal distance from that point,
and to the spine leaves. The slice tree is built once and is the same in all
four placements, so the northeast slice differs from the others only in the
top trunk.

.. list-table:: Clock budget
   :header-rows: 1

   * - Part
     - Insertion
     - Skew
   * - slice, clock pin to registers
     - at most 250 ps
     - at most 40 ps
   * - top, ``u_pll/CLKOUT`` to slice pins
     - at most 300 ps
     - at most 20 ps between pins
   * - both levels
     - at most 595 ps
     - at most 100 ps
   * - slice, clock pin to ``axi_aclk``
     - AXI registers' mean less about 50 ps
     - not in the 40 ps
   * - top, ``axiN_aclk`` port
     - within 10 ps of its slice's AXI registers' mean
     - counted in the 100 ps

The 595 ps leaves 45 ps for the mux and the 60 ps source latency is not
counted in it. The clock is routed on M5 to M7 with double width and spacing.

The spine registers are balanced to the slice pin arrival plus the slice's
mean register latency at SS, which the slice's views stage writes beside its
Liberty views. The slice's port budgets count from that mean, so a spine
register and a slice port register see the same clock edge. The slice
view's max_clock_tree_path (its latest register) is about 100 ps later.

In scan mode ``ref_clk`` clocks all three trees. Through the PLL bypass the
core tree is several hundred picoseconds longer than the other two, which
would give the crossing paths, timed on the one scan clock, hold misses of
that size. A chain of delay cells on the ref_clk input of ``u_hclk_clkmux``
delays the hclk tree in scan mode alone. The twelve clk_ref registers have a
chain of their own in both modes, since their only same-clock paths in
function are the PLL's static controls and LOCK at a 10 ns period, and LOCK
gets hold delay to match. The clock tree stage measures the three trees and
sizes both chains so that each tree's mean arrival in scan mode meets the
core spine registers'.

Power
-----

VDD and VSS: M1 and M2 rails, M5 and M6 straps in the slice with pins on M6,
M8 and M9 straps at the top joined to the slice pins by stacks through M7,
and bumps of 16 um on a pitch of about 50 um, each modelled as several source
points on the M9 straps under its pad. VDDA and VSSA each come from one bump
beside the PLL on their own bus of at least 8 um on M9 and M8 down to the
PLL's M5 pins, and the core grid is cut out over the PLL, its halo and these
buses.

The 2% static drop is shared out: 0.4% inside a slice and 1.6% at the top,
VDDA and VSSA included. SRAM power is counted at 1.2 mW per 256x64 and 2.0 mW
per 64x256 on top of their Liberty power, and the PLL at 3 mW.

Timing budgets
--------------

* Setup at SS with 30 ps uncertainty and 5% OCV (10% on the typical-only SRAM
  views); hold at SS and FF with 8 ps.
* Every slice port is registered inside the slice. The slice budgets are the
  same for all four placements: spine-edge inputs and outputs 550 ps outside
  the slice against the registers' mean clock arrival, and AXI against the
  edge of ``axi_aclk`` at its pin, derived below.
* Top: AXI 450 ps in and out against the edge of that port's ``axiN_aclk``
  at its own pin, AHB 1.0 ns, scan ports 3.0 ns at 100 MHz.
* AXI derivation. Let E be the edge of ``axi_aclk`` at the slice pin, C the
  top's clock buffer and wire to ``axiN_aclk`` and D the top's data buffer
  and wire (each about 50 ps at SS). The top port's edge is E + C. Data that
  L2 launches 450 ps after it reaches the slice pin at E + C + 450 + D, so the
  slice input budget is 450 + C + D, 550 ps. Slice output data that leaves
  the pin at E + X reaches the top port at E + X + D and must be there by
  E + C + 909 - 450, so the slice output budget is 450 + D - C, 450 ps. Its
  hold bound is -5 ps, since a late C against an early D can leave the data
  2 to 5 ps ahead of the top port's edge at FF. L2's earliest input launch,
  at the top port's edge, reaches the slice pin C + D after E, about 40 ps at
  FF, so the slice input hold bound is 20 ps.
* Scan-mode launch. In scan mode the top launches the AXI inputs from its
  spine registers, which at FF reach the slice pin about 113 ps after its
  ``clk`` pin, 18 ps before ``axi_aclk``, and the top times that mode with
  the slice's one set of views. The top's pad stage pads those inputs where
  func setup has room. ``axi_bvalid`` has none, so the slice's ECO repairs
  its hold against an earliest arrival 30 ps before ``axi_aclk`` (the scan
  launch less 12 ps for the spread between the four placements), on its
  short path to the response flag alone. In the fifth pass's clean-clone
  run this gave the slice's FF view a hold arc of 41.5 ps on it, where the
  fourth pass's had 98.2 ps.
* Spine-edge derivation: a spine-to-slice path starts at a spine register,
  crosses at most 12 um of channel and half the spine (about 30 um in all),
  about 60 ps of wire and buffer at SS, and the slice keeps 909 - 550 = 359 ps
  for its input buffer and register setup.
* Vt: LVT cells, SLVT only on paths that need it, at most 28% of cells. Flops
  and clock buffers are LVT.

Throughput
----------

A 4,096-slot treelet takes 2,048 cycles a pass at full rate. In pass two a
burst holds its ring slots for about the L2 latency plus 30 cycles, and eight
bursts cover 128 cycles, so full rate holds for an L2 read latency of up to
about 90 core cycles. Pass cycles count from the clk_core edge on which the
sequencer enters a pass to the one on which it leaves it, and read back from
PASS1_CYCLES and PASS2_CYCLES. The locked goals hold both passes to at least
1.9 slots a cycle, which leaves 107 cycles a pass for the L2 latency, the
lookup pipeline and, in pass two, the last write responses.

The goals hold under this L2 timing, in core cycles:

* Every read burst has its first beat 32 cycles after its AR and the rest
  back to back.
* Every write burst has its B 32 cycles after its last W beat.
* ARREADY, AWREADY and WREADY are always high, so L2 stalls nothing.

Pass two pays both latencies once, the read at its start and the write
response after its last beat, besides the lookup and rewriter pipeline of
about 25 cycles. At 32 cycles each this fits the 107 with little to spare,
and at 40 cycles each it does not. The bench's workload run compacts the
workload image and a full-size image (every live slot 64 bytes out) at the
goals' timing and fails below 1.9 slots a cycle in either pass. It then
runs the full-size image at 40 cycles each way and prints its pass cycles
without holding them to the goal. The README gives the measured figures.

Write side. A write burst is in flight from its AWVALID to its B, which
under that timing is its W beats, the 32-cycle response and a few register
stages, about 37 cycles. Full-size slots (count fields of 6 or 7, 64 bytes
written) fill the two packers at up to one beat a cycle, since the rewriter
hands over a slot every two cycles. The packer rings hold two windows each,
so the write side must keep W busy, or the rewriter waits for room and
falls behind the reads for good. Two rules do that. A burst closes early
while at most one other burst waits for its W beats, and the AW skid
register lets a burst follow the last one in every cycle. Bursts then
average about 1.7 beats, 0.5 bursts a cycle, so by Little's law about 18
bursts are in flight. We let 32 wait for their B.

SEC-DED code
------------

An offset-bank entry is one 64-bit code word, and SRAM bit n holds code bit
n. Bits 55 to 0 hold the data, {leaf offset, node offset}, unchanged. Bits 62
to 56 hold the check bits c0 to c6, and bit 63 holds the overall parity.

Data bit k has a 7-bit column h(k) in the check matrix. Bits 0 to 34 take the
35 values of weight three in increasing order, and bits 35 to 55 take the 21
values of weight five, also in increasing order. Check bit ci is the XOR of
the data bits whose column has bit i set. The overall parity is the XOR of
code bits 0 to 62, so the 64 bits of a good word have even parity.

.. list-table:: Columns h(k) in hexadecimal
   :header-rows: 1

   * - Data bits
     - h(k), h(k+1), ...
   * - 0 to 7
     - 07 0B 0D 0E 13 15 16 19
   * - 8 to 15
     - 1A 1C 23 25 26 29 2A 2C
   * - 16 to 23
     - 31 32 34 38 43 45 46 49
   * - 24 to 31
     - 4A 4C 51 52 54 58 61 62
   * - 32 to 39
     - 64 68 70 1F 2F 37 3B 3D
   * - 40 to 47
     - 3E 4F 57 5B 5D 5E 67 6B
   * - 48 to 55
     - 6D 6E 73 75 76 79 7A 7C

On a read we recompute the check bits from the stored data. The syndrome s is
their XOR with the stored check bits, and p is the XOR of all 64 stored bits.

.. list-table:: Decoding
   :header-rows: 1

   * - s
     - p
     - Outcome
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - parity bit flipped, data correct
   * - one bit set
     - 1
     - check bit flipped, data correct
   * - h(k)
     - 1
     - data bit k flipped and corrected
   * - even weight, or 7F
     - 1
     - uncorrectable
   * - not 0
     - 0
     - uncorrectable

ECC_INJECT mode 1 inverts code bit 0, which is bit 0 of the node offset, and
the read corrects it. Mode 2 inverts code bits 0 and 1, which gives s = 0C
with p = 0, so the entry reads as uncorrectable.

Verification
------------

The testbench drives ``asc_top`` at its ports and checks it there alone.
The sign-off's design check fails a bench that reaches inside the design,
and the gate-level runs keep only the ports of each level. The bank
requests and responses, the crossbar and the tag pool are therefore
checked through what they decide at the ports: the bytes written, the error
record, the lookup latencies, the pass cycle counts and the order and timing
of the write bursts.

Checks added in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Write bursts. Slots retire in order and hand their node and leaf parts
  to both packers in the same cycle, and an AW is issued only when all its
  beats are held. Each AW therefore shows that the slot holding the last
  word of its burst has retired, and so how far each stream has at least
  been filled. The bound counts the burst's own last slot, since both
  packers held that slot's parts when the burst was chosen, however late
  its AW handshake comes. From this lower bound the bench checks that each
  stream is covered in order, that the packers take turns when both hold a
  complete 128-byte window, and that a complete beat does not wait through six idle
  cycles of the write side (no AW offered, no W beat owed and fewer than
  32 bursts open). The workload run fails if it sees no early close or no
  turn, so that the checks cannot go idle unnoticed.
* Length of pass one. Pass one cannot end before the write of its last
  header has its response. The write leaves the requester's boundary
  register three stages after the R input register and is answered at edge
  9 of the lookup path, and the slice's done status and the sequencer's
  state add a register each, 14 edges in all. The first AR is loaded two
  edges after the pass's first edge, behind the slice's start register, and
  L2 counts an AR one cycle later than a beat taken on the same edge.
  PASS1_CYCLES must therefore be at least the number of L2 cycles from the
  first AR to the last header beat, plus 17.
* Crowded bank. The stress run adds two treelets that the bench builds
  itself, with 1,024 live slots whose lookups crowd one bank, once from all
  four slices and once with slice 2's lookups bunched behind every eighth
  one. The bench computes their regions and error records.

Mutants that no output shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run of the bench catches the survivors below. For each we give the reason
why no output shows it, or say that a better test should catch it. Where a
reason rests on a measurement rather than a proof, we say so. The measurements
were made on scratch copies of the RTL, with a display added or with the
mutant written into the source, over the runs at the top level; the design
itself is unchanged.

* Slice draw 8, the decoder of bank 2 with syndrome bit 2 held at 0 where
  it is compared with h(27) = 52. The comparator then also matches 56.
  Every stored word comes from the encoder, and ECC_INJECT inverts code
  bit 0 or bits 0 and 1, so a read can only see s = 00, s = 07 with p = 1,
  or s = 0C with p = 0. None of these is 52 or 56, so the flip of data bit
  27 never changes.
* Top draw 14, the decoder of bank 1 of slice 3 comparing the syndrome for
  data bit 35 with 0F in place of h(35) = 1F. Neither value is among the
  three syndromes that a read can see, so the flip of bit 35 never changes.
* Top draw 10, the encoder of bank 0 of slice 3 leaving data bit 1 out of
  c0. The check bit is then wrong only for data whose bit 1 is set. Bit 1
  of an entry is bit 1 of the node offset, a sum of node sizes of 16 and
  16 + 8c bytes, so only the dead marker has it set. A dead marker stored
  this way reads with s = 01 and p = 0, or with s = 06 and p = 1 when mode
  1 is injected, or with s = 0D and p = 0 in mode 2, and is uncorrectable in
  each case. The requester gives the null pointer and one error record for
  an uncorrectable entry as for the dead marker, so the field, ERROR_COUNT
  and ERROR_SLOT are those of the dead marker read without error.
* Top draw 15, bank 2 of slice 3 with ``memory_write`` held at 0. The bank
  then answers each pass-one write as if it were a lookup, with the data
  the entry held before the write. The requester hands a result for the
  ring slot named by bits 5:0 of the write data to the rewriter in pass
  one. The rewriter's pointer table takes it, but pass two clears every
  done flag at its start, and a table entry is used only behind its done
  flag. The requester's idle covers its result stages, so these results
  land before the slice reports pass one done. The latency monitor counts
  only in pass two. The responses themselves are inside ``asc_top``, where
  the bench may not look.
* Slice draw 17, the rewriter setting ``lo_pending`` at the start of pass
  two. This writes ``u_rbuf_lo`` once with the ingest's beat-0 register,
  which holds beat 0 of the last slot read in pass one, at that slot's ring
  position. The first read beat of pass two comes an L2 latency later, and
  the rewriter reads a ring position only after the slot's own pass-two
  beat 0 has been written there, so the extra write is always overwritten
  before it is read. The pending flag keeps the rewriter from counting as
  drained for at most two cycles at the start of the pass.
* Slice draw 97, the rewriter's ``lo_arrival`` without ``beat_valid``.
  Between beat 1 of one slot and beat 0 of the next, the beat registers
  then read as beat 0, so ``u_rbuf_lo`` is written again in every phase-0
  cycle from the beat-0 register at its own slot's position. That register
  holds beat 0 of the slot most recently received, so the write repeats the
  data already stored there. In pass one and between jobs it writes
  positions that pass two writes again before reading them. Only the SRAM's
  write cycles change.
* Slice draw 98, the write flag of one entry of the requester's queue
  loaded in every cycle. The flag then takes the size scan's
  ``write_valid`` of each cycle, which matters only for a pass-one write
  that waits in the queue for a second cycle, and a write waits only when
  all four credits are out. In pass two the queue holds lookups and local
  results, whose flag is 0 as ``write_valid`` is. No pass-one write waited
  in the queue in any run, the crowded-bank jobs included (measured). We
  have not proved that the credits cannot run out in pass one.
* Top draw 99, the sequencer copying the configuration in every cycle but
  the one in which the job starts. The AHB side refuses configuration
  writes while BUSY or CORE_RESET, so its registers change only while the
  sequencer is idle, when the next start copies the same values, or when
  an hclk reset clears them during a job. The core then drains an aborted
  job: it issues no new read burst, the rewriter retires with the abort and
  hands nothing to the packers, no new write burst closes, and the AHB side
  keeps no result. The range check of pass-two decode and the injection of
  pass-one writes, which read the configuration during the pass, act only
  on that drained job, and the next job writes every entry before it looks
  it up. With the mutant written into a scratch copy, hclk resets in pass
  one and early in a job gave the same STATUS, the same bursts and a
  correct next job, as on the unmutated copy (measured).
* Top draw 102, ``ctl_pass1_start`` without its reset. In reset the
  register takes its next value from the state, so it can read 1 for the
  first cycle of a reset that meets the last cycle of SETUP. The slices are
  in reset at the same time, with their start register cleared. In
  function the slices' and the spine's synchronizers hold both sides in
  reset for at least two edges, and the register is 0 again from the
  second. In scan mode one edge of ``rst_n`` is a whole
  reset and the pulse could reach the slices in the next cycle, but that
  edge has also cleared the sequencer's configuration, so the slices start
  a pass over empty ranges, which reads and writes nothing. With the
  mutant written into a scratch copy, one edge of reset at each of the 24
  ref_clk edges after a START in scan mode gave no read burst after the
  reset and a correct next job, as on the unmutated copy (measured).
* Top draw 106, the tag-table entry of tag 9 in slice 2 written in every
  cycle. The entry is read only for a response to tag 9, and a requester
  never picks a tag above 8, whatever the L2 timing and the bank traffic
  of the other slices (Lookup path). Tag 9 is never issued, so no output
  shows the mutant. The bound is argued from the RTL and checked by
  simulation of one requester under free grants, not proved by a tool.
