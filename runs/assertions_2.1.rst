Release 2.1: RTL assertions for three mutant survivors
======================================================

Three survivors of the Release 2.0 draws change state that the bench may not
look at. They are top draw 15 (bank 2 of slice 3 with ``memory_write`` held
at 0), slice draw 97 (one queue entry's write flag loaded in every cycle) and
top draw 106 (the tag-table entry of tag 9 in slice 2 written in every
cycle). We wrote assertions for the bank and tag protocols in
``asc_bank_port`` and ``asc_requester``, as the sign-off allows inside the
RTL. Yosys reads them, but the slice's synthesized netlist changes with
them. The rule for this work was that synthesis must not change, so we
stopped there. The assertions are not committed and the sign-off's mutant
and rtl steps were not run with them.

Even with an unchanged netlist, the sign-off's mutant step would not see
these assertions. It reads the RTL with assertions ignored, removes formal
cells, and simulates each mutant on one flattened netlist that Yosys writes.
The RTL modules, and the assertions in them, are not part of those runs.

The assertions
--------------

Each sits in an ASSERTIONS section at the end of its module. Each is an
immediate assertion in a block clocked on the module's clock and is skipped
while ``rst_n`` is low. The bank's checks also wait four edges after reset,
and the checks that compare with the last cycle wait one.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
     - What it states
   * - ``asc_bank_port``
     - ``bank_answers_each_request``
     - a response leaves at edge 6 exactly when a request came in four
       edges before (specification, Lookup path, edges 3 to 6)
   * - ``asc_bank_port``
     - ``bank_answers_in_kind``
     - a response is of the kind of its request, so a write never comes
       back as a lookup
   * - ``asc_bank_port``
     - ``bank_answers_sender``
     - a response carries its request's source and tag
   * - ``asc_requester``
     - ``queue_holds_four``, ``queue_count_matches``
     - the queue holds at most four requests, and its count agrees with
       its pointers
   * - ``asc_requester``
     - entry check in ``g_queue_check``
     - an entry changes only in the cycle after a request was enqueued
       into it, free entries included
   * - ``asc_requester``
     - ``tag_held_once``, ``tag_held_when_ready``
     - at most one tag is held for the next issue, and it is not free
   * - ``asc_requester``
     - ``tag_count``
     - the count of tags out is the count of tags neither free nor held
   * - ``asc_requester``
     - ``tag_retired_once``
     - a response carries only a tag that is out
   * - ``asc_requester``
     - two checks in ``g_tag_check``
     - a tag's entry changes only when its tag is issued on the request
       port, and then holds the ring slot, owner, field and issue cycle of
       that request (specification, Lookup path, Tags)

Yosys gives a labelled assertion in a generate loop the same cell name in
every iteration and fails, so the loop assertions carry no label. Their failures name the
loop instance and the line.

A mutant of slice draw 97 or top draw 106 changes only a queue entry that is
free or a tag entry that is never issued. No property of the requests that
leave or of the responses that return can see that, so the two checks state
when storage may change. They are the storage rules of the queue and the
tag table, and close to the RTL's own write enables.

Synthesis
---------

We synthesized the slice and the top with the flow's own targets, once on an
export of the branch's starting commit and once on the working tree with the
assertions. Digests are SHA-256 of the written Verilog.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - With the assertions
   * - Slice, synthesis output
     - ``112a821566eb2e924d06d3573e9b95d8e3c813be1a35a28b7dfc3c3aba9c852d``
     - ``de2eeefdc5583947da7bb39426c89469cac69e482ab6c318b925c17b992f98be``
   * - Top, synthesis output
     - ``9ac99bca2574a13500feed24f7e56b60de63ee4548219baac9949815cdc1aeb2``
     - ``9ac99bca2574a13500feed24f7e56b60de63ee4548219baac9949815cdc1aeb2``

The slice's starting netlist equals Release 2.0's. The top is unchanged
because its synthesis reads the slice as a stub and neither module is in it.
In the slice, 7 of 15 modules differ, and the cell count goes from 36,069 to
36,534. The largest change is in ``asc_rewriter`` (7,872 to 8,301 cells),
which has no assertion. A scratch copy with one assertion alone
(``queue_holds_four``) gives
``0345632b3b1405da2466c95c746879042f285d8f26a18052d13f6b0eee5222e7``, with
139 more cells in ``asc_requester`` and ``asc_size_scan``.

The flow's synthesis script removes formal cells only after coarse and fine
synthesis. Until then the checks keep their inputs in use and so steer the
optimizations. The new cells also use up automatic name numbers, which
shifts the names in every module elaborated after them. We did not prove the
changed netlist equal to the old one.

A scratch copy with each ASSERTIONS section inside ``ifndef SYNTHESIS``
synthesizes to the starting netlist, ``112a821566eb2e92...``, and passes the
sign-off's design check, whose tool-switch item leaves switches around
assertions aside. We did not adopt this form. Whether the RTL may hide its
assertions from synthesis is left open here.

Results
-------

The sign-off's own steps on the working tree with the assertions:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``asc_top`` design and bench
     - PASS, 12 of 12 runs, no assertion failed, 77 s, simulation 5.6 s
   * - ``asc_slice`` design and bench
     - PASS, 12 of 12 runs, no assertion failed, 76 s, simulation 4.2 s
   * - mutants, both levels
     - not run
   * - rtl
     - not run

Both benches stay far below the bar of 40 s for all runs together, with the
same figures as before (2,111 and 2,129 pass cycles).

The survivors are therefore as Release 2.0 and the Release 2.1 mutant record
left them. Slice draw 97 and top draws 15 and 106 still survive, and no
draw was run again.

To see whether the assertions would catch the three changes where they are
simulated, we wrote each change into a scratch copy of the RTL and ran the
sign-off's design and bench steps there, with and without the assertions. A
source edit reaches every instance of the module, so these copies change all
banks, or all four requesters, and not only the one that the draw names.
For slice draw 97 we changed queue entry 0.

.. list-table::
   :header-rows: 1

   * - Change written into the copy
     - With the assertions
     - Without
   * - ``memory_write`` held at 0 (top 15)
     - bench FAIL, 12 of 12 runs, ``bank_answers_in_kind``
     - bench PASS
   * - queue entry 0's write flag loaded every cycle (slice 97)
     - bench FAIL, 12 of 12 runs, entry check of ``g_queue_check[0]``
     - bench PASS
   * - tag 9's entry written every cycle (top 106)
     - bench FAIL, 12 of 12 runs, ``g_tag_check[9]``, written only on issue
     - bench PASS

These copies are not part of the project. They show that the assertions
see the three changes, not that the sign-off catches them.

What was run
------------

From the root of each tree, with three cores at most:

::

   make synth-slice; make synth-top        # starting commit and working tree
   make synth-slice                        # one-assertion and hidden-form copies
   signoff run signoff/asc_top.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_assert/so_top_db_try1
   signoff run signoff/asc_slice.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_assert/so_slice_db_try1
   signoff run signoff/asc_slice.toml --only design -j 1 --out /var/cache/houlton-asc/helper_assert/so_exp_ifdef_design
   signoff run signoff/asc_top.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_assert/so_mut15
   signoff run signoff/asc_top.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_assert/so_mut106
   signoff run signoff/asc_slice.toml --only design,bench -j 3 --out /var/cache/houlton-asc/helper_assert/so_mut97

and the same three bench runs again on the copies without the assertions
(``so_mut15_plain``, ``so_mut106_plain``, ``so_mut97_plain``). The
assertions are kept as patches in /var/cache/houlton-asc/helper_assert,
``assertions.patch`` as tried and ``assertions_ifndef_synthesis.patch`` in
the hidden form.

Not done
--------

* The assertions are not committed, because the slice's synthesis changes
  with them.
* The mutant steps and the rtl step were not run with the assertions.
* The changed slice netlist was not proved equal to the old one.
* No way was found for an RTL assertion to take part in the sign-off's
  mutant runs. The three survivors need a check that the bench can make
  from the ports, or stay argued in the specification's Verification
  section.
