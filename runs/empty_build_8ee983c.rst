Empty-build run of 8ee983c: corrected views, not signed off
============================================================

This run is not a release. Release 2.3 (b850824) stays the signed-off
release.

What changed since Release 2.3
------------------------------

* The slice's timing views, and the top's hand-off views, carry the
  derates in their setup and hold arcs (6a7e708, 8ee983c).
  ``write_timing_model`` writes those arcs from nominal delays: a model
  written in a session with the derates and one written without them had
  the same check arcs and different delay arcs. This was the cause of the
  slice view's setup gap, listed open in Release 2.3 (``axi_wready``
  rising: arc 71.1 ps, path 88.6 ps, which is 185.2 ps of nominal data plus
  50.8 ps of setup less 164.9 ps of nominal clock). The views stage now
  writes each model after a nominal session and adds each input's derate
  share (Hand-off views, Derates in setup and hold arcs).
* The top SDC's scan mode gives the slices' R and B data inputs
  (``rdata``, ``rid``, ``rresp``, ``rlast``, ``bid``) a false path, with a
  proof in our flat timing check (6a7e708). With the corrected views,
  sign-off's timing group on the Release 2.3 layout failed scan hold at FF
  on 376 endpoints, nearly all of them these inputs, which in shift mode
  reach only scan flops' D pins. In flat timing of that layout none of
  the 1,068 slice pins they feed has a timed path in scan mode. With the
  false path, the same timing group left 7 endpoints up to 6.5 ps short
  (``axi1_rvalid``), all of them left to the pad stage. These figures come
  from sessions of our own and from ``signoff run --only timing`` on the
  Release 2.3 build with the views rewritten.

How the run was made
--------------------

A clean clone of 67c051a ran ``make signoff`` at 8 threads on an empty
build folder from 12:41 UTC. Once the slice's views stage had ended
(14:25), that call was stopped and the clone moved to 8ee983c, whose slice
stages up to the GDS have the same input digests. The second call found
them unchanged, wrote the slice's views again with the derate shares and
built the top from synthesis.

Results
-------

Slice. Placement repeated Release 2.3's exactly (output digest
4ce8136c); the clock tree did not (41aceb39 against 2451e343), and every
later stage differs. Sign-off: SIGNOFF FAIL on one item of 28 run:

::

   fail setup/func/SS: -0.012379 ns (at least 0), axi_bvalid to
   u_egress/response_valid$_SDFF_PN0_/D; 1 of 23219 endpoints miss

The path carries the slice ECO's hold cells for ``axi_bvalid``'s short
path (against the top's scan-mode launch): after the ECO's new route one
of them, ``u_egress/hold8420`` (HB4xp67), drives 10.3 fF in 156.9 ps at
SS, and a second HB4xp67 follows the AND3. The ECO stage's own report read
setup at SS -19.2 ps before it and -46.0 ps after it, in the flow's form
(25 ps inside the budgets); the stage does not fail on that. Release 2.3's
slice ECO ended at +4.9 ps in the same form. Every other item passed,
bench, mutants, gate-level runs, LVS, DRC and power included. The views'
derate shares at SS reached 36.2 ps (``scan_en``).

Top. Built on the failing slice's views. The scan-mode hold pass of the
ECO put 334 cells in, against 1,086 in Release 2.3, since the false path
takes the R and B data inputs out of it. Its final report reads func setup
at SS -79.5 ps in the flow's form, on ``axi3_rvalid`` and ``axi2_rvalid``,
each with two HB4xp67 from that pass (76.7 and 95.1 ps): the pass holds
only nets whose func setup slack was under 40 ps before it, and pads the
others without timing func. The pad stage measured func setup at SS -43.8
ps in sign-off's form and left six endpoints short of scan hold at FF
(``axiN_wready`` 25.0 to 31.7 ps, ``axi1_rvalid`` and ``axi0_rvalid``
6.7 and 4.8 ps). The top's sign-off (a partial read of its log when this record was
written) failed three slack items and passed every other check it had
reached, ``sdc``, ``exceptions`` and ``constrained`` among them:

::

   fail setup/func/SS: -0.043776 ns (at least 0), axi3_rvalid to u_slice3/axi_rvalid; 2 of 13050 endpoints miss
   fail hold/scan/TT: -0.013995 ns (at least 0), axi3_wready to u_slice3/axi_wready; 4 of 12006 endpoints miss
   fail hold/scan/FF: -0.026803 ns (at least 0), axi3_wready to u_slice3/axi_wready; 5 of 12006 endpoints miss

The scan hold misses on ``axiN_wready`` are those the pad stage left: 25.0
to 31.7 ps short at FF with 81 to 84 ps of func setup at SS, less than its
rule asks for the cell that covers them (2.5 times the cell's delay plus
30 ps), and no smaller cell reaches zero slack. With the corrected views
the hold arcs of these inputs are about 9 ps larger at FF.

Flat timing (our check, same run) failed func setup at SS, -55.5 ps on
``axi3_rvalid`` into a clock gate's enable in the ingest (-48.3 ps on
``axi2_rvalid``), and scan hold at FF, -10.1 ps on ``axi3_wready`` (-9.2
and -4.0 ps on ``axi2_wready`` and ``axi1_wready``). Against sign-off's
reading through the corrected views, the rvalid path is 11.7 ps worse flat
(-55.5 against -43.8), where Release 2.2's flat reading of ``axi0_wready``
was 21.2 ps worse; the wready hold is 16.7 ps better flat (-10.1 against
-26.8), the func-mode views' pessimism in scan mode. Func hold at FF on the
AXI inputs held 28.3 ps and better flat, with the R and B data inputs
unpadded. The scan-mode false-path proof passed on the real design at SS
and FF: none of the 1,068 inputs has a timed path without it.

Hand-off. The top's hand-off stage stopped with a shell syntax error: the
case pattern added in 6a7e708 closed the ``$(call stage,...)`` around its
recipe. Fixed in 78f9bbf (checked with ``make -n`` and ``bash -n``; not run
on a top).

Slice setup recovery
--------------------

The slice ECO now has a setup recovery round (on main after this record's
run): when the new route leaves setup at SS below zero in the flow's form,
a fresh global route, setup repair by sizing and pin swaps, hold repair
that may not spend setup, and a route of only the nets whose pins changed
or moved. Its first form repaired with rebuffering too and stopped with
RSZ-0074 (a global route tree that reached one pin of a net in the
egress), on the first round's routes and on fresh ones alike.

It was run as the ECO stage (``make views-slice``) on a copy of this run's
slice build, with the same code and older comments. The first round
repeated this run's figures (-46.0 ps); the recovery round resized or
added 43 cells and routed 86 nets again, and its route began from 1,526
markers after its first pass (the fresh guides moved nets that kept their
wires) and ended with none. The ECO report then read setup at SS -6.3 ps
in the flow's form and hold at FF +7.9 ps. Sign-off of that slice
(``signoff run --record`` in the scratch clone): SIGNOFF PASS, 28 checks,
setup +27.3 ps, hold +7.9 ps (``runs/asc_slice_recovered_8ee983c.txt``).
The top has not been built on it.

What follows
------------

* Slice: the recovery round above is on main; a build of main from an
  empty folder has not run.
* Top: the scan-mode hold pass should leave every slice AXI input that
  keeps a scan path (``rvalid``, ``arready``, ``awready``, ``bvalid``,
  ``bresp``, ``wready``) to the pad stage, which pads by need where func
  setup has room, as it already does for ``axiN_wready``. Not done here.
* Then a top build on the recovered slice, and sign-off of both levels.
