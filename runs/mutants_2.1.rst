Release 2.1: better tests for the mutant survivors
===================================================

Release 2.0's sign-off left 13 survivors: slice draw 0, 8, 18, 19, 96, 97
and 105, and top draw 11, 14, 15, 99, 102 and 106. We added two groups of
port checks and a new kind of job to the testbench, kept its twelve runs,
and ran the sign-off's mutant step again at both levels on the working
tree, each with an output folder of its own. The RTL is unchanged, and each
level's new mutants.csv lists the same mutants as Release 2.0's. Three
slice survivors are now caught. The other ten are not, and the
specification's Verification section argues for each why no output shows
it.

What limits the checks
----------------------

Two checks were wanted: that each bank answers exactly the lookups it
was sent and nothing for a write, and that each tag is issued and retired
once. Both live inside ``asc_top``. A trial bench with one reference to
``dut.u_slice0`` failed the sign-off's design check:

::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 2 places where the bench reaches inside the design, tb/asc_tb.sv:1337 dut.u_slice0, ...

So the bench checks the banks and tags only through what they decide at
the ports: bytes written, error records, lookup latencies, pass lengths and
the order and timing of write bursts.

Changes to the bench
--------------------

* Write bursts. From each AW the bench learns which slot has retired at
  least, and so how far both packers' streams have been filled. It checks
  that each stream is covered in order, that the packers take turns when
  both hold a complete window, and that no complete beat waits through six
  idle cycles of the write side. The workload run fails if these checks
  see no early close or no turn.
* Length of pass one. PASS1_CYCLES must be at least the cycles from the
  first AR to the last header beat plus 17, the stages that the last
  write and its response must pass before the sequencer can leave the pass.
* Crowded bank. The stress run adds two treelets of 1,024 slots that the
  bench builds itself, whose lookups crowd bank 6 (and bank 9 in the burst
  form, with slice 2's lookups bunched behind every eighth one). The bench
  computes the expected regions, bases and error records.

The derivations are in the specification, Verification, Checks added in
release 2.1. On the unmutated design all twelve runs pass at both levels
under the sign-off's own bench check (``asc_top`` and ``asc_slice``: design
and bench PASS, figures unchanged at 2,111 and 2,129 pass cycles). The two
crowded jobs read:

::

   job crowd: N 1024, pass one 575 cycles, pass two 886 cycles, LOOKUP_LATENCY fafbfbfa, 21 errors
   job crowd_burst: N 1024, pass one 575 cycles, pass two 712 cycles, LOOKUP_LATENCY faeafcfb, 21 errors

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (Release 2.0)
     - After (this bench)
   * - Slice, all
     - 86.7%, 26 of 30
     - 93.3%, 28 of 30
   * - Slice, control
     - 85.0%, 17 of 20
     - 90.0%, 18 of 20
   * - Slice survivors
     - 0, 8, 18, 19, 96, 97, 105
     - 8, 18, 96, 97
   * - Top, all
     - 90.0%, 27 of 30
     - 90.0%, 27 of 30
   * - Top, control
     - 85.0%, 17 of 20
     - 85.0%, 17 of 20
   * - Top survivors
     - 11, 14, 15, 99, 102, 106
     - 11, 14, 15, 99, 102, 106

The run that caught each mutant is the one the mutant step names. We then
ran each caught mutant through all twelve runs with the step's own bench
and ``+signoff_mutant``, which gives the runs that fail.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
     - Check
   * - slice 0
     - leaf packer's early close held off
     - caught by ``test=axi_errors,level=slice``; 11 of 12 runs fail, all
       but latency
     - idle write side with a complete beat held
   * - slice 19
     - ``last_leaf`` inverted
     - caught by ``test=registers,level=slice``; odd, config, stress and
       registers fail
     - turns between the packers
   * - slice 105
     - requester idle without the queue and tags
     - caught by ``test=registers,level=slice``; odd, reset_port and
       registers fail
     - length of pass one
   * - slice 8
     - decoder syndrome bit 2 held at 0 for data bit 27
     - survives, argued
     - no reachable syndrome
   * - slice 18
     - ``lo_pending`` set at the start of pass two
     - survives, argued
     - extra ring write overwritten before it is read
   * - slice 96
     - ``lo_arrival`` without ``beat_valid``
     - survives, argued
     - extra ring writes repeat stored data
   * - slice 97
     - one queue entry's write flag loaded every cycle
     - survives, argued on a measurement
     - no pass-one write waits in the queue
   * - top 11
     - encoder c0 without data bit 1
     - survives, argued
     - only the dead marker is affected, and it reads as null either way
   * - top 14
     - decoder compares data bit 35 with 0F
     - survives, argued
     - no reachable syndrome
   * - top 15
     - slice 3 bank 2 ``memory_write`` held at 0
     - survives, argued
     - pass-one results cleared with the done flags at pass two
   * - top 99
     - configuration copied in every cycle but the start
     - survives, argued, with hclk resets on a scratch copy
     - configuration changes only while idle or in a drained job
   * - top 102
     - ``ctl_pass1_start`` without reset
     - survives, argued, with a scan-mode sweep on a scratch copy
     - pulse only in reset, or over empty ranges in scan mode
   * - top 106
     - slice 2's tag 9 entry written every cycle
     - survives, argued on a measurement
     - tag 9 never issued

Lines from the slice's mutant step:

::

   PASS  mutants      2 of 2 items passed, 306 s
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   BENCH FAIL 1384.5 ns W 3: 6 idle cycles with a complete beat held (node filled to 0000002040003f80, covered to 0000002040003f80; leaf 0000002080003340, 0000002080003318)
   BENCH FAIL 516.3 ns AW 2: two leaf bursts in a row, the second at 0038aaaec0, while the node packer held a complete window at 0000000030555a60
   BENCH FAIL 868.0 ns PASS1_CYCLES 57: pass one ended before the write of the header taken 42 cycles after the first AR could have its response

and from the top's:

::

   PASS  mutants      3 of 3 items passed, 859 s
   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

What was run
------------

From the project's root, on the working tree, with three cores:

::

   signoff run signoff/asc_top.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_mut/so_top_bench
   signoff run signoff/asc_slice.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_mut/so_slice_bench
   signoff run signoff/asc_slice.toml --only mutants -j 3 --out /var/cache/houlton-asc/helper_mut/so_slice_mut
   signoff run signoff/asc_top.toml --only mutants -j 3 --out /var/cache/houlton-asc/helper_mut/so_top_mut
   signoff run signoff/asc_top.toml --only coverage -j 3 --out /var/cache/houlton-asc/helper_mut/so_top_cov
   signoff run signoff/asc_slice.toml --only coverage -j 3 --out /var/cache/houlton-asc/helper_mut/so_slice_cov
   signoff run signoff/asc_top.toml --only gatesim -j 3 -D top=/var/cache/houlton-asc/build_clean6/asc_top \
       -D slice_views=/var/cache/houlton-asc/build_clean6/asc_slice/views \
       -D slice_gds=/var/cache/houlton-asc/build_clean6/asc_slice/final.gds --out /var/cache/houlton-asc/helper_mut/so_top_gates
   signoff run signoff/asc_slice.toml --only gatesim -j 3 -D slice_build=/var/cache/houlton-asc/build_clean6/asc_slice \
       --out /var/cache/houlton-asc/helper_mut/so_slice_gates

Coverage is as before at both levels (top 99.9% of lines and 99.4% of
branches, slice 100% and 99.7%), and the gate-level runs pass at both
levels on Release 2.0's netlists, which come from the same RTL: 24 of 24
items each, every run from three random starts and from all ones, on the
synthesised and the final netlist. After the mutant steps two comments of
the bench were reworded, with its code unchanged, and design and bench were
run again at both levels on the final file (PASS, same figures). The
crowded jobs make the stress run about 1.3 s longer in our own build of the
bench (6.0 s against 4.7 s at -O0), and each level's bench check took 71 to
82 s on three cores.

Each mutant's last run repeats with its ``mutants/runs/N.log.cmd`` under
those folders. Release 2.0's own ``.cmd`` files run the bench built from
that release's testbench, so they could not show the new checks and were
not used.

While writing the checks we also built the bench ourselves with Verilator,
with simple models of the kit cells and of ``fakeram_256x64`` kept in the
scratch folder, on scratch copies of the RTL, each with one survivor
written into the source by hand, and on one
copy with displays of the requesters' tags in flight and of pass-one writes
waiting in their queues. Over the twelve top-level runs, crowded jobs
included, no requester had more than eight tags out and no pass-one write
waited in the queue. Two more scratch benches swept the reset cases of 99
and 102: twelve hclk resets in pass one and early in a job, and a one-edge
``rst_n`` at each of the 24 ref_clk edges after a START in scan mode. Each
gave the same traffic and status with the mutant as without it, and a
correct next job. These copies are not part of the project, and their
figures support the arguments without proving them.

Not done
--------

* No test was found that reaches slice survivor 97 (a pass-one write held
  in the requester's queue), and it is not proved unreachable.
* Top survivor 106 needs slice 2 to issue tag 9. No test can reach it,
  because a requester never has more than eight tags out of the pool when
  it sends, so it never picks a tag above 8 (specification, Lookup path).
  The bound is argued from the RTL. The tag-bound test added after this
  run checks it on one requester under grants free in every cycle
  (``python3 -m pytest tests/test_tag_bound.py`` on commit 48e7772: tag 8
  reached and tag 9 never sent over 100,000 cycles in each of two seeds of
  each pass, tag 9 sent with the ingest patched to let one more header
  in). No tool has proved it.
* The sweeps for 99 and 102 ran on scratch benches only. The hclk resets
  all landed in pass one, so none met the SETUP state.
* The rest of the sign-off (layout, timing, levels and the release bars)
  was not run with the new bench. Both levels' full sign-off is still to be
  repeated before a release.

Assertions in the RTL
---------------------

Assertions inside ``asc_bank_port`` and ``asc_requester`` for the bank and
tag properties were tried and are not on main (runs/assertions_2.1.rst).
In scratch copies of the RTL with each mutant written in, they fail all
twelve runs for top 15, slice 97 and top 106, and without the mutant every
run passes. They are left out for two reasons: the flow's synthesis
removes formal cells only after optimization, so the slice's netlist
changes with them, and the sign-off's mutant step reads the RTL with its
assertions ignored and simulates a flattened netlist, so it would not count
them. These three survivors stay argued in the specification.

Note added with the Release 2.2 run: the argument for top 106 above rested
on the specification's old sentence that the lowest free tag is always
taken, which is false (specification, Lookup path). Top 106 is now listed
as a survivor that a better test should catch (README, Open).
The specification now bounds the tags out of the pool at a send to eight
(Lookup path), so tag 9 is never issued and top 106 is argued again (Not
done, above).
