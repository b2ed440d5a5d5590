Slice detailed routing
======================

What was read
-------------

The first detailed route of the slice (commit f59c4c5, grt stamp b0973797)
ran for over five hours on 8 threads and had not ended at the session's
stop: 32,210 violations after the first pass (25 minutes), 6,340 after the
second, 223 after the fifteenth, then up to 2,039 again in the seventeenth
and 53 in the twenty-second. From the fourteenth pass on, each pass spent
three-minute steps on one thread: one worker's region at a time.

The router's DRC report of the twentieth pass put 89 of its 111 markers in
one 10 um square column at the west edge, x 0 to 10 um, y 30 to 40 um, and
most of them named ``clknet_0_*`` nets of clock gates in the node packer
and the ingest port: M2 spacing between two such nets, or between one and a
data net.

Two causes were found in the database (7_grt.odb of that run):

* 416 nets had the tree's non-default rule (double spacing). Only two of
  them, ``clk`` and ``clknet_0_clk``, are the root of the tree. The builder
  takes each clock gate's output as a root of its own, so 414 short local
  nets, in clusters of gates beside their registers, took double spacing on
  M2 and M3 where they meet the cell pins.
* Cell area in 10 um squares (taps left out): the port bands on the west
  edge reached 76 to 89% (x 0 to 20 um, y 20 to 50 um), against 53% for
  the slice. There the port buffers, the R channel's port registers and 100
  to 150 hold cells a square sit side by side.

Changes (commit 81c0e1f)
------------------------

* cts: after the tree is built, only ``clk`` and ``clknet_0_clk`` keep the
  rule; the other 414 nets lose it. Tree buffers are SLVT.
* place: target density 0.60, the platform's own, in place of 0.70.
* grt: the report gives the three densest 10 um squares and the count over
  75%.
* SDC: the flow builds the port paths 25 ps faster than the budgets.

Result (grt stamp a796ebc0, drt stamp 6099fc12)
-----------------------------------------------

* Global routing: +5.1 ps setup at SS, +5.0 ps hold at FF, no overflow.
  The densest squares are still 84, 82 and 81% (7 of 153 squares over
  75%), in the same west-edge band: the density target did not spread the
  cells that repair adds later.
* Detailed routing: 22,267 violations after the first pass (9 minutes),
  2,868, 2,354, 146, 73, 7, 7 and 0 after the eighth; no antenna faults;
  2,084 s in all on 8 threads, against over five hours before.

So the non-default rule on the gate outputs was the main cause. The west
band's density is still high, and is listed as a weakness: an ECO that adds
hold cells there routes it again.

Open from this run
------------------

* Extraction of this route (final stage) gave -12.7 ps setup at SS (flow
  SDC, internal paths from ``u_rewriter/phase`` to the node packer's
  words) and -2.4 ps hold at FF (ingest data into the rewriter's SRAM).
  These go to the ECO stage.
* Insertion as built: min 209, median 301, max 393 ps at SS; after the trim
  to the 95th percentile (338 ps), 319 to 389 ps. The latest are the bank
  SRAMs (389 ps), whose clock gate is an ICGx1 driving the SRAM's clock pin
  alone: 118 ps in that one cell.
