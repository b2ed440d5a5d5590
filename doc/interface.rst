Interface specification
=======================

This note gives what is seen at the ports and registers of ``asc_top`` and
``asc_slice``: the node format in memory, the two output regions, the AXI4 and
AHB-Lite behaviour, the registers, resets, and the outcome wherever two
requests can meet on one address or resource. The testbench and the reference
model are written from it.

Node format
-----------

A treelet is an array of N node slots of 64 bytes at ``SRC_BASE``. Slot i
starts at ``SRC_BASE + 64*i``. Bytes are little-endian, and byte k of a
256-bit AXI beat is ``data[8k+7:8k]``. Beat 0 of a slot holds bytes 0 to 31
and beat 1 bytes 32 to 63.

.. list-table:: Slot header (bytes 0 to 15)
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
   * - 0 to 3
     - 0
     - valid (0: the slot is empty and the rest of it is ignored)
   * - 0 to 3
     - 1
     - kind (0: internal node, 1: leaf)
   * - 0 to 3
     - 6:4
     - child count c
   * - 0 to 3
     - 10:8
     - primitive count p
   * - 0 to 3
     - other bits
     - user bits, copied unchanged
   * - 4 to 7
     - 31:0
     - child base (old slot index of the first child)
   * - 8 to 11
     - 31:0
     - primitive base
   * - 12 to 15
     - 31:0
     - user word, copied unchanged

Bytes 16 to 63 hold up to six 8-byte records: child records for an internal
node, primitive records for a leaf. A count field of 7 is read as 6, and a
count of 0 gives no records.

.. list-table:: Sizes of a live slot
   :header-rows: 1

   * - Kind
     - Node bytes
     - Leaf bytes
   * - internal
     - 16 + 8c
     - 0
   * - leaf
     - 16
     - 8p

Output regions
--------------

The engine writes two packed regions, both in old slot order with empty slots
dropped:

* The node region at ``NODE_DST`` holds, for each live slot, its header and,
  for an internal node, its c child records.
* The leaf region at ``LEAF_DST`` holds, for each leaf, its p primitive
  records.

The local offsets of slot i are the node bytes and leaf bytes of the live
slots before it in its own slice's range. The scan of totals gives each slice
s a node base and a leaf base, the sums of the totals of slices 0 to s-1.
Slot i lands at ``NODE_DST + node_base[s] + node_local(i)`` and its leaf
records at ``LEAF_DST + leaf_base[s] + leaf_local(i)``.

Two header fields are rewritten on the way out. Every other byte is copied.

* An internal node's child base j becomes the byte offset of slot j in the
  node region, ``node_base[owner(j)] + node_local(j)``.
* A leaf's primitive base becomes the byte offset of its own records in the
  leaf region, ``leaf_base[s] + leaf_local(i)``.

The rewritten field is the null pointer (``0xFFFFFFFF``) and the slot makes an
error record when any of these holds:

* the child base, compared as a whole 32-bit number, is N or above (so
  ``0x00001000`` and ``0xFFFFFFFF`` fail at N = 4,096);
* slot j is empty (its table entry is the dead marker);
* the table entry read has an uncorrectable error.

A single-bit error in a table entry is corrected and gives a correct pointer.
The error record counts the slots with a null pointer (``ERROR_COUNT``) and
keeps the lowest such slot index (``ERROR_SLOT``).

The source region ``[SRC_BASE, SRC_BASE + 64N)`` and the two output regions
must not overlap. If they do, the output is undefined. The reference model
flags an overlap. The regions written are exactly the bytes named above, with
byte strobes, so bytes around them are never written.

Slot ranges
-----------

Q is N/4 rounded up. Slice s owns slots ``min(s*Q, N)`` up to
``min((s+1)*Q, N) - 1``, and its range may be empty (N below 4). The owner of
slot j is the slice whose range holds it. Slot i has its offset entry in bank
``i mod 16`` (bank b lies in slice ``b div 4``) at row ``i div 16``.

AXI4 manager ports
------------------

Each slice has one manager port, named ``axi<s>_*`` at the top and ``axi_*``
on ``asc_slice``. All signals are active high. Every signal of the port is
launched and captured on that port's forwarded core clock ``axi<s>_aclk``,
which L2 must use as its port clock (its inputs 450 ps and outputs 450 ps
from the port's edge). The forwarded clock runs only while the slice is out
of reset and not in scan mode: it starts on the first ``clk_core`` edge
after the slice's reset synchronizer releases, and stops in the low phase
after any core reset, including the one that follows lock loss. L2 can see
up to three reference periods (30 ns) of the unlocked PLL clock after LOCK
falls, before the gate closes, and must not expect a clock while the slice is
in reset. L2 is reset by ``rst_n`` with the rest of the system.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Values driven
   * - AR
     - ``arvalid arready arid[3:0] araddr[39:0] arlen[7:0] arsize[2:0] arburst[1:0]``
     - arid 0, arsize 5 (32 bytes), arburst INCR
   * - R
     - ``rvalid rready rid[3:0] rdata[255:0] rresp[1:0] rlast``
     - rid is ignored
   * - AW
     - ``awvalid awready awid[3:0] awaddr[39:0] awlen[7:0] awsize[2:0] awburst[1:0]``
     - awid 0, awsize 5, awburst INCR
   * - W
     - ``wvalid wready wdata[255:0] wstrb[31:0] wlast``
     -
   * - B
     - ``bvalid bready bid[3:0] bresp[1:0]``
     - bid is ignored

Reads:

* Pass one reads the slice's range in bursts of up to 64 slots (128 beats),
  cut at every 4 KB boundary and at the end of the range. At most two read
  bursts are outstanding.
* Pass two reads the range again in bursts of up to 8 slots (16 beats), also
  cut at 4 KB and at the range end. A burst is issued only when the rewriter
  ring has room for all of its slots, so at most 64 slots are in flight.
* No read ever addresses a slot outside the slice's range.

Writes:

* Node and leaf data go out as two streams of 32-byte aligned beats. A burst
  holds one to four beats of one stream inside one 128-byte aligned window,
  so it never crosses 4 KB. AWVALID is raised for a burst only when all its
  beats are held in the packer. W beats are offered in AW order and without
  waiting for AWREADY, as the AXI dependency rules require. While an AW
  waits for AWREADY, the beats of the burst behind it can be offered before
  that burst's AWVALID is raised, as AXI4 allows; those of a later burst
  never are. wstrb marks exactly the bytes of the region being written.
* At most 32 write bursts are in flight (AWVALID raised, B not yet
  received). At most four of them still have beats in the packers (the
  order queue), and the W output and skid registers hold at most two beats
  more, so at most six have W beats not yet accepted.

An ``rresp`` or ``bresp`` other than OKAY sets the job's BUS_ERROR. In pass
one the job then ends after the pass, and pass two does not start. In pass two
the pass completes and the job ends with BUS_ERROR. The data of a failed read
beat is used as it arrived.

While a slice's core reset is asserted, at its input or at its synchronizer's
output, its ``arvalid``, ``awvalid``, ``wvalid``, ``rready`` and ``bready`` are
low, whether or not ``clk_core`` runs and whatever state the synchronizer
powers up in: each is gated by both.

AHB-Lite subordinate
--------------------

The port is a 32-bit AHB-Lite subordinate on ``hclk``: ``ahb_hsel``,
``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``,
``ahb_hwdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``.
Two more ports belong to it: ``ahb_hresetn``, the fabric reset (asserted low,
asynchronously), and ``ahb_rst_done``. The hclk domain's reset is released
when both ``rst_n`` and ``ahb_hresetn`` are high. Its synchronizer releases
the domain on the second hclk edge after that, and ``ahb_rst_done`` rises on
the fourth, once the port's synchronizers hold current values. ``irq`` is an
active-high level on ``hclk``.

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are high. Bursts are taken as single transfers, and hprot, hburst and
  hmastlock are ignored.
* Only word transfers (``hsize`` 2, address bits 1:0 zero) are accepted. Any
  other size, an address outside the map, a write to a read-only register,
  and the refused writes listed below get an ERROR response: one cycle with
  ``hreadyout`` low and ``hresp`` high, then one with both high. A transfer
  answered with ERROR changes nothing.
* Every other transfer completes with no wait state. Read data is driven in
  the data phase.
* While ``ahb_rst_done`` is low, ``ahb_hreadyout`` is low and no transfer is
  taken. The manager must hold the port idle until ``ahb_rst_done`` is high,
  because on a shared bus another subordinate's ready could complete an
  address phase.

Registers
---------

Addresses are offsets from the port's base; bits 31:8 of ``ahb_haddr`` are
ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x41534301
     - block identity and version
   * - 0x04
     - CTRL
     - WO
     - 0
     - bit 0 START, bit 1 ABORT (write 1); reads 0
   * - 0x08
     - STATUS
     - RO, W1C
     - see below
     - job, lock and reset state
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 DONE, bit 1 LOCK_LOST
   * - 0x10
     - NODE_COUNT
     - RW
     - 0
     - bits 12:0 N
   * - 0x14
     - SRC_BASE_LO
     - RW
     - 0
     - address bits 31:0
   * - 0x18
     - SRC_BASE_HI
     - RW
     - 0
     - bits 7:0, address bits 39:32
   * - 0x1C
     - NODE_DST_LO
     - RW
     - 0
     - address bits 31:0
   * - 0x20
     - NODE_DST_HI
     - RW
     - 0
     - bits 7:0, address bits 39:32
   * - 0x24
     - LEAF_DST_LO
     - RW
     - 0
     - address bits 31:0
   * - 0x28
     - LEAF_DST_HI
     - RW
     - 0
     - bits 7:0, address bits 39:32
   * - 0x2C
     - PLL_CTRL
     - RW
     - 0x00000B01
     - bit 0 EN, bits 12:8 MULT (output is MULT times the reference)
   * - 0x30
     - NODE_BYTES
     - RO
     - 0
     - node region size of the last job
   * - 0x34
     - LEAF_BYTES
     - RO
     - 0
     - leaf region size of the last job
   * - 0x38
     - ERROR_COUNT
     - RO
     - 0
     - bits 12:0, slots given a null pointer by the last job
   * - 0x3C
     - ERROR_SLOT
     - RO
     - 0
     - bits 11:0 lowest such slot, bit 31 valid
   * - 0x40
     - PASS1_CYCLES
     - RO
     - 0
     - clk_core cycles of the last job's pass one
   * - 0x44
     - PASS2_CYCLES
     - RO
     - 0
     - clk_core cycles of the last job's pass two (0 if it did not run)
   * - 0x48
     - LOOKUP_LATENCY
     - RO
     - 0
     - byte s: slice s, bits 3:0 least and 7:4 most cycles of a lookup in the last job, each saturating at 15; 0x0F for a slice that made no lookup, and 0x0F0F0F0F after a job in which pass two did not run
   * - 0x4C
     - ECC_INJECT
     - RW
     - 0
     - bits 1:0 mode (0 off, 1 one bit, 2 two bits), bits 27:16 slot

Register fields that the table does not name read 0 and ignore writes.
ECC_INJECT is a configuration register like NODE_COUNT. The configuration
registers are NODE_COUNT to LEAF_DST_HI and ECC_INJECT. IRQ_ENABLE can be
written at any time, and PLL_CTRL whenever PLL_PENDING is clear, in core reset
too. With ECC_INJECT's mode set, the pass-one write of the named slot stores
its table entry with bit 0 (mode 1) or bits 0 and 1 (mode 2) of the 64-bit
code word inverted, so pass two sees a corrected or an uncorrectable entry
when it looks that slot up. Mode 3 acts as mode 0.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - a job is running or the core has not yet acknowledged the end of one
   * - 1
     - DONE
     - a job has ended (W1C); the result registers hold its figures
   * - 2
     - CFG_ERROR
     - the last START was refused for its configuration (W1C)
   * - 3
     - LOOKUP_ERROR
     - the last job made at least one error record
   * - 4
     - BUS_ERROR
     - the last job saw an AXI response other than OKAY
   * - 5
     - ABORTED
     - the last job was aborted
   * - 6
     - LOCK
     - the PLL reports lock (synchronized, live)
   * - 7
     - LOCK_LOST
     - lock fell while the core was out of reset (W1C, sticky)
   * - 8
     - CORE_RESET
     - the core domain is in reset (synchronized, live)
   * - 9
     - PLL_PENDING
     - a PLL_CTRL write is still on its way to the reference domain

``irq`` is high while ``(DONE and IRQ_ENABLE[0]) or (LOCK_LOST and
IRQ_ENABLE[1])``.

Bits 3 to 5 describe the last job and are cleared by the next accepted START.

PASS1_CYCLES and PASS2_CYCLES count from the clk_core edge on which the
sequencer enters the pass (edge 0) to the one on which it leaves it. Against
the ports:

* Every slice with slots to read raises ARVALID for its first burst of the
  pass on edge 4, unless an abort has reached it.
* Pass one ends at least 17 edges after the edge that takes its last header
  beat (beat 0 of a slot that an abort did not drop), whose table write must
  have its response, and at least 4 after the edge that takes its last R
  beat.
* Pass two ends at least 3 edges after the edge that takes its last B, and
  at least 4 after the edge that takes its last R beat.

The 17 and the 3 are exact when that beat or response is the last event of
the pass and nothing waits behind it.

Starting a job
--------------

Writing CTRL.START while BUSY is low checks the configuration. N of 0 or
above 4,096, a ``SRC_BASE`` that is not 64-byte aligned, or a ``NODE_DST`` or
``LEAF_DST`` that is not 8-byte aligned refuses the START: CFG_ERROR is set,
no job starts, and the response is OKAY. Otherwise BUSY, read in the very next
transfer, is 1, and DONE, CFG_ERROR, LOOKUP_ERROR, BUS_ERROR and ABORTED are
0. The core copies the configuration when it sees the request. When the job
ends, the result registers are loaded and DONE is set in the same hclk cycle,
and BUSY falls once the core has returned to idle.

A job ends in one of three ways:

* normally, after pass two;
* after pass one, when it saw a bus error (pass two is not run);
* after an abort: writing CTRL.ABORT while BUSY makes every slice issue no
  further read burst, take and drop the read beats still owed, finish the
  lookups, bank writes and write bursts already issued, and end its pass.
  The job then ends with ABORTED, and pass two is not started if the abort
  came in pass one. ABORT while BUSY is low does nothing.

No read burst is offered later than five core cycles after the data phase
of the ABORT write. The abort crosses to clk_core through a two-stage
synchronizer, whose output rises on the second or third core edge after the
hclk edge that ends the data phase, and the sequencer's ``ctl_abort`` and
the slice's own register add one edge each, so ARVALID rises for a new
burst on the fifth core edge after that hclk edge at the latest. A burst
whose ARVALID rose before then stays offered until ARREADY.

After a job that ended after pass one, NODE_BYTES and LEAF_BYTES hold pass
one's totals, ERROR_COUNT, ERROR_SLOT and PASS2_CYCLES read 0, LOOKUP_ERROR
is 0 and LOOKUP_LATENCY reads 0x0F0F0F0F. After an abort, PASS1_CYCLES and
PASS2_CYCLES count the passes as they ran, and the other result registers
and LOOKUP_ERROR hold no defined value. BUS_ERROR reports any response other
than OKAY that the job received, the dropped read beats included.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while BUSY
     - ERROR response, no effect
   * - START or a configuration write while CORE_RESET
     - ERROR response, no effect
   * - configuration register write while BUSY
     - ERROR response, the register keeps its value
   * - PLL_CTRL write while PLL_PENDING
     - ERROR response, no effect
   * - STATUS read in the transfer after START
     - BUSY reads 1
   * - W1C of DONE in the cycle that a job ends
     - the job's end wins: DONE reads 1
   * - W1C of LOCK_LOST in the cycle that lock falls
     - the fall wins: LOCK_LOST reads 1
   * - two slices' lookups to one bank in one cycle
     - one is granted, round robin among the four requesters; the other
       waits in its queue. Results are the same in either order
   * - a lookup and a pass-one write to the same entry
     - cannot meet: pass two starts only after every pass-one write of every
       slice has its response
   * - two slices writing one 32-byte beat (the end of one slice's output and
       the start of the next one's)
     - both write, each with strobes on its own bytes only; the order is free
   * - read and write of one address (overlapping regions)
     - not allowed; the output is undefined
   * - an ABORT that arrives as the job ends normally
     - the order is free: the job ends either normally or with ABORTED, and
       in both cases every issued transfer completes

Resets
------

``rst_n`` is asserted asynchronously and resets all three domains. Each domain
releases its reset through its own synchronizer. The core reset is ``rst_n``
and the lock registered on ``ref_clk``, and the lock register is cleared with
the clk_ref domain's reset, without a clock. The core therefore leaves reset
only after the clk_ref domain has left its reset and taken LOCK again, and a
short ``rst_n`` pulse that no ``ref_clk`` edge sees neither releases the core
early nor sets LOCK_LOST.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - What it does
   * - ``rst_n``
     - the port
     - every register to its reset value, the PLL controls to EN 1 and MULT
       11, so the PLL locks without software
   * - hclk domain alone
     - ``ahb_hresetn`` low
     - registers on hclk to their reset values and ``ahb_rst_done`` low,
       except the PLL_CTRL handshake, which only ``rst_n`` resets. A running
       job is aborted by the core, which drains as for ABORT and returns to
       idle, and its results are dropped. BUSY reads 1 until the core is idle
       again. PLL_CTRL reads the last value written (0x00000B01 only after
       ``rst_n``), and a write still pending (PLL_PENDING) is held until the
       clk_ref side acknowledges it
   * - clk_core domain alone
     - PLL lock lost, which every change of MULT causes, or PLL_CTRL.EN
       cleared
     - the core is held in reset until lock returns. A running job is lost,
       along with its AXI transfers in flight. BUSY falls and DONE stays
       clear. LOCK_LOST is set if lock fell while the core was running. After
       a lock loss while BUSY, recovery of the L2 side needs ``rst_n``, which
       must also reset L2. A lock loss while BUSY is 0 needs no ``rst_n``
       (Chip integration notes, Clocks)
   * - clk_ref domain
     - only with ``rst_n``
     -

Before lock ``clk_core`` does not toggle. The core reset is asserted
asynchronously, and every AXI VALID and READY output is forced low by it. No
port offers or accepts a transfer while the logic behind it is in reset.

``hclk`` may stop between transfers at any time. The core finishes its job,
and DONE and the results are handed over once ``hclk`` runs again.

Scan
----

In scan mode (``test_mode`` and ``scan_en`` high) the PLL is bypassed,
``ref_clk`` clocks every register through the clock muxes, the reset
synchronizers pass ``rst_n`` straight through, and the chains shift on
``ref_clk``. With ``test_mode`` high and ``scan_en`` low every register works
as in function on ``ref_clk``, and ``rst_n`` reaches the registers directly,
so one ``ref_clk`` edge with ``rst_n`` low resets the design. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7
lie in the slices (2s and 2s+1 in slice s) and chains 8 to 11 in the top. A
chain captures in the register order of its stitching, which is written with
the layout. With ``test_mode`` low, ``scan_out`` is undefined.

Ports of asc_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``ref_clk``
     - in
     - 1
     -
     - 100 MHz PLL reference, scan clock
   * - ``hclk``
     - in
     - 1
     -
     - 400 MHz fabric clock
   * - ``rst_n``
     - in
     - 1
     - async
     - asserted low
   * - ``ahb_*``
     - in/out
     -
     - hclk
     - see above
   * - ``irq``
     - out
     - 1
     - hclk
     -
   * - ``axi0_aclk`` to ``axi3_aclk``
     - out
     - 1
     - clk_core
     - forwarded core clock of that AXI4 port
   * - ``axi0_*`` to ``axi3_*``
     - in/out
     -
     - axiN_aclk
     - see above
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - clk_scan
     -

Ports of asc_slice
------------------

The slice sees the top through the spine. Every one of its ports is
registered inside the slice. The table uses the slice's own names; bank k of
a four-bank bus uses bits ``[k*W +: W]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset asserted asynchronously, synchronized inside
   * - ``axi_aclk``
     - out
     - 1
     - forwarded core clock, gated off in reset and in scan mode
   * - ``axi_*``
     - in/out
     -
     - as the top's ``axi<s>_*``, against ``axi_aclk``
   * - ``xreq_valid``, ``xreq_write``, ``xreq_leaf``
     - out
     - 1
     - lookup or pass-one write request; on a lookup leaf selects the leaf
       offset, on a write it marks the injected error
   * - ``xreq_index``
     - out
     - 12
     - old slot index
   * - ``xreq_data``
     - out
     - 56
     - write data {leaf offset, node offset}
   * - ``xreq_tag``
     - out
     - 6
     - returned with the response
   * - ``xreq_credit``
     - in
     - 1
     - one pulse for each ingress-queue entry freed
   * - ``xrsp_valid``, ``xrsp_write``
     - in
     - 1
     - response; write echoes the request
   * - ``xrsp_tag``
     - in
     - 6
     -
   * - ``xrsp_data``
     - in
     - 28
     - offset read
   * - ``xrsp_uncorrectable``
     - in
     - 1
     - the entry had an uncorrectable error
   * - ``bank_req_valid``, ``bank_req_write``, ``bank_req_leaf``
     - in
     - 4
     - one bit a bank
   * - ``bank_req_row``
     - in
     - 32
     - 8 a bank
   * - ``bank_req_data``
     - in
     - 224
     - 56 a bank
   * - ``bank_req_source``
     - in
     - 8
     - requesting slice, 2 a bank
   * - ``bank_req_tag``
     - in
     - 24
     - 6 a bank
   * - ``bank_rsp_valid``, ``bank_rsp_write``, ``bank_rsp_uncorrectable``
     - out
     - 4
     -
   * - ``bank_rsp_data``
     - out
     - 112
     - 28 a bank
   * - ``bank_rsp_source``
     - out
     - 8
     -
   * - ``bank_rsp_tag``
     - out
     - 24
     -
   * - ``ctl_pass1_start``, ``ctl_pass2_start``
     - in
     - 1
     - one-cycle pulses
   * - ``ctl_abort``
     - in
     - 1
     - level, held until the pass ends
   * - ``cfg_node_count``
     - in
     - 13
     - N
   * - ``cfg_first``, ``cfg_end``
     - in
     - 13
     - the slice's range, end exclusive
   * - ``cfg_bound``
     - in
     - 39
     - Q in bits 12:0, 2Q in 25:13 and 3Q in 38:26, for the owner of a slot
   * - ``cfg_inject_mode``, ``cfg_inject_slot``
     - in
     - 2, 12
     - ECC_INJECT fields
   * - ``cfg_src_base``, ``cfg_node_dst``, ``cfg_leaf_dst``
     - in
     - 40
     -
   * - ``cfg_node_base``, ``cfg_leaf_base``
     - in
     - 112
     - the four slices' bases, slice s's in bits ``[28s +: 28]``
   * - ``sts_pass_done``
     - out
     - 1
     - the pass has ended; held until the next start pulse
   * - ``sts_node_total``, ``sts_leaf_total``
     - out
     - 28
     - after pass one
   * - ``sts_error_count``
     - out
     - 13
     -
   * - ``sts_error_slot``
     - out
     - 12
     - lowest slot with a null pointer
   * - ``sts_bus_error``
     - out
     - 1
     -
   * - ``sts_latency_min``, ``sts_latency_max``
     - out
     - 4
     - lookup cycles, edge 0 to edge 10, saturating at 15. They read 15 and
       0 after reset and from the second edge after ``ctl_pass1_start``
       until pass two's first lookup. The count wraps at 64, so the spine
       must answer every request within 63 cycles
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -

The configuration inputs are held stable from before ``ctl_pass1_start``
until the job ends, except ``cfg_node_base`` and ``cfg_leaf_base``. These
come from the scan of totals after pass one and are stable from before
``ctl_pass2_start`` until the job ends. ``sts_pass_done`` rises only when every read beat owed
has arrived, every request has its response, every write burst has its B
response, and both packers are empty.
