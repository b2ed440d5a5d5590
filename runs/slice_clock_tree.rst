Slice, clock tree and routing
=============================

These runs took the slice from placement through clock tree and global
routing (make cts-slice, grt-slice) and decided how the tree, the hold repair
and the pins are built. Figures are at SS for setup and FF for hold, with
estimated placement parasitics after the tree and global-route parasitics
after global routing.

Clock gates in synthesis
------------------------

Yosys now infers clock gates (ICGx1) ahead of flop mapping. The slice fell
from 82,153 to 39,627 cells at synthesis, since each enable flop had cost a
flop and a multiplexer. 189 gates drive 16 to 290 flops each; 1,625 flops
stay on the free clock.

Skew from the tree builder
--------------------------

The stock tree, which balances gated branches against free ones by its own
estimate, left register latencies from 289 to 433 ps (trial A):

============================  ==========  ==========
Trial                         Latencies   Spread
============================  ==========  ==========
A, stock                      289 to 433  144 ps
E, gates over 64 cloned       300 to 440  140 ps
F, cloned, no balancing       200 to 400  gated 280 to 350, free 210 to 270
F with a latency trim         327 to 364  37 ps (registers; SRAM clocks to 406)
============================  ==========  ==========

With the stock tree, hold repair at FF inserted 9,611 buffers and stopped at
the buffer limit (RSZ-0060). A first trim that put delay chains on every leaf
driver added 2,700 buffers and made the late sinks later, since a driver that
feeds both sinks and further buffers delayed its whole subtree. The trim now
walks the tree from the clock port and puts a chain where a whole subtree
lacks delay (flow/asc_slice/clock_tree.tcl).

Hold repair
-----------

After the trim, 8,391 endpoints still missed hold at FF, nearly all of them
scan inputs: chains stitched by location before the tree crossed from one
clock leaf to another at almost every link. Stitching again leaf by leaf
after the tree put 8,435 of 10,137 links within one leaf, and the misses
fell to 2,948.

Of the 5,116 hold buffers that remained, 4,661 chains started at an input
port or its port buffer. Port inputs have a minimum delay of 0 from the mean
clock arrival, so each one needs 30 to 50 ps at FF. With the HB delay cells
freed (the platform bars them with its ``*xp*`` pattern) the count fell to
1,622.

Global routing
--------------

With double spacing on all 3,000 clock nets the global router gave up the
non-default rule one net at a time and had not finished after 30 minutes.
Only the root nets keep it now.

The next run overflowed by 1,831 after two iterations, all of it within
40 um of the west edge at the height of the AXI read data. The pin placer
had packed the 265 read-channel pins into 7 um of that edge at one track.
With pins at least 0.15 um apart, global routing ended with no overflow.

Setup after global routing
--------------------------

That run missed setup by 83.5 ps (TNS -2,005 ps) after global routing. Of
the 27 failing endpoints, 25 started at ``axi_rvalid``: the slot counters and
the enables of the clock gates in front of the beat registers. Those gates
are clocked 130 ps before the registers they feed, and a 95 ps HB4 hold cell
sat on the port. The R channel is now registered at the port before any use
(RTL change, commit message gives the bench figures). The other two started
at ``axi_wready`` and are left to the routed database.

Detailed routing
----------------

Detailed routing of the globally routed slice (grt-slice b0973797) at eight
threads took 23 minutes for its first pass and left 32,210 violations, spread
over M2 to M5:

====================  =====  =====  =====  =====
Violation             M2     M3     M4     M5
====================  =====  =====  =====  =====
End-of-line keep-out  5,352  2,090  1,866    428
Recheck               4,254  3,065    908    164
Short                 3,108  1,878    776    299
Metal spacing         1,061  2,236    691    328
End of line             964    572    348     84
====================  =====  =====  =====  =====

Cut-spacing faults were 888 on V3, 431 on V4 and 34 on V5. Restarted on the
same database, the router's second pass brought the count down to 6,340
after about an hour in all; later passes were still running when this
record was written. Whether the end-of-line faults
on M2 come from pin access between abutting cells has not been checked.
