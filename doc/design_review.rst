Design review
=============

Findings R1 to R10 come from the design review of the plan, S1 to S6 from a
second reading of the plan and the requirements, F1 to F3 from the review of
the plan's forwarded core clock, and T1 from the sizing of the write side for
the workload's L2 timing. Each has a failing case worked through the plan, and
the fix now in the specification. Every serious finding names the test or run
that covers it. Run names are the testbench's plusargs (for example
``test=workload``) or the flow stages in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Pass two read 64-slot bursts and reserved the whole ring per burst, so
       a 4,096-slot pass two took about 2,900 cycles with a 40-cycle L2.
     - serious
     - Pass two reads bursts of up to 8 slots, each reserving its slots, so
       eight bursts are in flight and full rate holds up to about 90 cycles
       of L2 latency.
     - ``test=workload`` (pass cycles against the 1.9 goal),
       ``test=stress`` (90-cycle L2)
   * - R2
     - With Q rounded up to 64, N = 100 gave slices ranges past the treelet,
       and a source base at an odd 64-byte offset made every long burst
       cross 4 KB.
     - serious
     - Q = ceil(N/4) with ranges clipped at N, bursts cut at 4 KB and at the
       range end, source base 64-byte aligned.
     - ``test=odd`` (N = 1, 3, 100, 4,000, 4,096 with garbage past N,
       odd source base), AXI checker on every port
   * - R3
     - A child base pointing to an empty slot was written as base plus the
       dead marker, and an index past N read a stale entry of an earlier
       treelet.
     - serious
     - Range check against N before the lookup; dead marker and
       uncorrectable entries give the null pointer and an error record.
     - ``test=errors`` (after a treelet that left stale entries)
   * - R4
     - Before lock the slices have no clock, so their AXI VALID outputs kept
       power-up values; a lock loss mid-burst left L2 owed beats.
     - serious
     - The synchronized reset, asserted asynchronously, forces every AXI
       VALID and READY low; lock loss is fatal to the job, sticky and
       reported, and recovery needs ``rst_n`` on both sides.
     - four-state reset simulation (Icarus), ``test=reset_core`` (lock loss
       mid-job)
   * - R5
     - BUSY reached STATUS late, a clk_core reset alone replayed the last
       START, and a START before lock was answered OKAY.
     - serious
     - Four-phase START handshake, BUSY set on the write, ERROR for START
       and configuration writes while BUSY or in core reset, each side
       cleared by the other side's synchronized reset.
     - ``test=config``, ``test=reset_hclk``, ``test=reset_core``
   * - R6
     - A long node burst blocked every leaf block on the shared W channel, so
       a small packer filled and retire stopped.
     - serious
     - Write bursts of at most four beats inside a 128-byte window, AW only
       when all beats are packed, two bursts per packer.
     - ``test=stress`` (six-primitive leaves, alternating kinds, W
       back-pressure)
   * - R7
     - One source point per bump gave about 2.7% static drop at the top,
       over its share.
     - serious
     - Several source points under each 16 um pad, SRAM clocks gated with
       their enable, drop shared as 0.4% slice and 1.6% top.
     - sign-off ``power`` and ``ir`` at both levels. Slice (first whole
       run): power 30.3 mW passes; static drop 0.49% on VDD and 0.42% on
       VSS against 0.4%, open. Top (first whole run): power 139.1 mW and
       static drop within 1.6% on VDD, VSS, VDDA and VSSA, both pass, but
       fed over every M9 pin shape: the bumps as source points, which the
       power grid stage writes, are not yet read by sign-off, open
   * - R8
     - The PLL with its halo cannot hold both the VDDA and VSSA bumps.
     - minor
     - Both bumps beside the PLL, each with its own bus on M9 and M8, cut out
       of the core grid.
     - sign-off ``ir`` on VDDA and VSSA at the top passes in its first whole
       run; the flow's own estimate gave 0.35% on VDDA and 0.18% on VSSA
   * - R9
     - Two 140 um slices and a 30 um spine did not fit a 320 um die, and the
       H-tree centre was off the slice pins' midpoint.
     - minor
     - Die about 335 by 320 um, H split midway between the north and south
       slice clock pins.
     - ``make check-top-floorplan`` passes (stacked 2.16 um, spine 10.06
       um, strips 10.37 and 10.80 um); ``make check-flat-timing`` on the
       first routed top: skew 119.8 ps at SS against 100 (spine registers
       balanced to the slice view's latest register, not to its mean),
       open
   * - R10
     - In scan the clk_core tree is far longer than the hclk and clk_ref
       trees, so a chain stitched by location across trees misses hold.
     - minor
     - A top chain stays on one tree or has a DLLx1 lockup latch at each
       change.
     - ``make check-scan-slice`` and ``make check-scan-top`` shift every
       chain (the top's chain 11 through its lockup latch). Scan-mode hold:
       the first routed pass missed at both levels (slice -19.9 ps at FF,
       top down to -399 ps on the crossing paths that scan times on one
       clock). In the second pass the slice passes, and the top's trial
       with the scan clock balance chains misses by 2.7 ps at SS; open
   * - S1
     - The AXI ports are timed against an ideal internal clock, but no core
       clock leaves the block for L2.
     - serious
     - Each AXI4 port gets its own forwarded copy of clk_core (slice
       ``axi_aclk``, top ``axi0_aclk`` to ``axi3_aclk``), a generated clock
       on its port, and the port's delays count from its edge
       (specification, Forwarded core clock).
     - testbench: every L2 model runs on its port's forwarded clock;
       sign-off of both levels on the new budgets; ``make check-flat-timing``
   * - S2
     - An RRESP or BRESP of SLVERR ended the job as a good one, and a failed
       pass-one read shifted every later node of the slice.
     - serious
     - Any non-OKAY response sets BUS_ERROR; after pass one the job ends
       without pass two.
     - ``test=axi_errors``
   * - S3
     - After an abort, read beats still owed by L2 entered the next job.
     - serious
     - Abort stops new AR, drops the beats owed and waits for them before
       the pass ends; outstanding reads are in the end-of-pass rule.
     - ``test=abort`` (abort with reads in flight, then a job at
       once)
   * - S4
     - Compacting in place overwrote slots not yet read.
     - minor
     - The source and output regions must not overlap; the output is then
       undefined, and the reference model flags it.
     - model test of the overlap flag
   * - S5
     - An AHB write just after ``rst_n`` rose was answered OKAY while the
       register file was still in reset.
     - serious
     - ``ahb_rst_done`` output, ``hreadyout`` low while in reset, and the
       manager holds the port idle until ``ahb_rst_done`` is high.
     - ``test=reset_port`` (write in the first cycle after ``ahb_rst_done``)
   * - S6
     - With N = 4,096 a 12-bit child index can never fail the range check.
     - serious
     - The whole 32-bit child base is compared with N.
     - ``test=errors`` (0x00001000 and 0xFFFFFFFF at N = 4,096)
   * - F1
     - Top trunk 300 ps, AXI registers' mean 250 ps, ``axi_aclk`` 30 ps after
       that mean and 50 ps of top buffer and wire gave 630 ps at
       ``axi3_aclk`` against 595, and skew up to 120 ps against 100.
     - serious
     - The balance point is the top port, within 10 ps of the AXI
       registers' mean. The slice taps the gate high in its tree so that its
       pin leads that mean, and the top pads the rest ahead of the port
       buffer.
     - ``make check-flat-timing`` (the four ports in insertion and skew,
       each port against its slice's AXI registers, the slice pin's lead);
       the clock-tree stage reports of both levels
   * - F2
     - Data launched 450 ps after the top port's edge reached the slice pin
       about 550 ps after the slice pin's edge, but the slice was closed
       for 500 ps, so a path with 30 ps of slack at the slice was -20 ps
       flat.
     - serious
     - Slice AXI budgets derived from the top's 450 ps: inputs 550 ps,
       outputs 450 ps, output hold -5 ps, input hold 20 ps (specification,
       Timing budgets).
     - ``make check-flat-timing`` (AXI setup at SS and hold at FF in all four
       placements); slice sign-off on the derived budgets
   * - F3
     - With an enable flop that has no reset, the first PLL edge at power-up
       and the restarted PLL after lock loss could reach an L2 that was not
       reset.
     - moderate
     - The enable is one more stage of the slice's reset synchronizer,
       cleared asynchronously by the slice's reset.
     - ``test=reset_core`` (lock loss with the PLL output stopped before the
       core reset, ``rst_n`` during the unlock, 60 ns of unlocked clock
       counted against the 30 ns bound), and in every run the checks that no
       forwarded edge comes in test mode, with ``rst_n`` low, after the
       lock loss or before the slice leaves reset
   * - T1
     - Pass two could not carry a slot every two cycles with full-size slots
       when L2 answers a write tens of cycles after its last beat. At most
       four bursts waited for B, AW could go out only every other cycle, and
       a burst closed early only with no burst waiting for W, so the packer
       rings filled and the rewriter fell behind the reads.
     - serious
     - Up to 32 write bursts wait for B, a burst closes early while at most
       one other waits for its W beats, and a skid register behind the AW
       outputs lets a burst go out in every cycle. The order queue of four
       bursts and the 128-byte window stay. The cost is a six-bit burst
       counter, 43 flops of AW skid and one more term on the AW load. The
       goals' L2 timing is 32 cycles for a read's first beat and for a
       write's response.
     - sizing by Little's law (specification, Throughput), and the bench
       workload run with full-size slots at that timing, see README
