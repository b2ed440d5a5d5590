Clean rebuild of b00aa2b on a second machine
============================================

``make signoff`` was run once in a clean clone of main at b00aa2b, on an empty
build folder, at 8 threads, on another machine of the same kind as the one
that built Release 2.0, from 01:30 to 04:22 UTC on 2026-12-25. Commit b00aa2b
differs from Release 2.0's 3fc181b only in records and documents. The
figures below are the ones that run reported; its build folder is not on
this machine.

What repeated
-------------

- asc_slice: all twelve stage stamps equal Release 2.0's, and its sign-off
  read SIGNOFF PASS with 28 checks and the same figures to the last digit
  (setup +13.17 ps, hold +5.131 ps, 32.974 mW).
- asc_top: the stamps (digests of the inputs) are equal up to the ECO
  (eco 86319bea), and the clock-tree stage's figures are the same (CLKOUT to
  the slice pins 286.3 to 287.1 ps at SS).

What did not
------------

The top's routed database was not the same. The ECO report read SS setup
WNS -44.6 ps before repair, where Release 2.0's read -0.3 ps. The drive stage
then resized 363 cells, where Release 2.0's resized 349, and its detailed
route stopped at pin access::

    [WARNING DRT-0120] Large net net4523 has 115 pins which may impact routing performance. Consider optimization.
    [WARNING DRT-0120] Large net u_xbar/g_queue\[3\].u_queue/net8446 has 120 pins which may impact routing performance. Consider optimization.
    [ERROR DRT-1231] Pin u_xbar/response_entry\[509\]$_SDFF_PN0_/SE does not have access point
    Error: eco_drive.tcl, 175 DRT-1231
    make signoff: 2026-12-25T04:22:05Z FAIL gds-top
    make signoff: 2026-12-25T04:22:05Z FAIL asc_top sign-off, checks and hand-off not run: the top's build failed

``make signoff`` failed plainly, as it should. Release 2.0 stays signed off
for the database that its own run built, but main did not rebuild to a
signed-off top on every machine of its kind.

What we can and cannot tell
---------------------------

- The stamps then held only the digests of each stage's inputs, so equal
  stamps up to the ECO do not show that the outputs were equal. The first
  stage whose output differed cannot be named from that run. Stamps now
  carry the output's digest as well (``NAME.out``), and
  ``scripts/stage_record.py`` compares two builds stage by stage.
- On this machine, repeated runs of the same inputs at 8 threads give
  byte-identical databases (the drive run and the Release 2.0 run agree on
  5_place, 6_cts, 8_route and 9_eco, see the Release 2.1 record).
- The cause of the lost access point on that SE pin was not seen here, since
  that database is not on this machine. The drive stage moves only the cells
  it resizes, so the likeliest cause is a wider buffer or logic cell
  legalized against the flop. Resized cells and hold pads are now padded by
  one site on either side when they are legalized, and every incremental
  detailed route (the slice's ECO, the top's ECO, drive and pad stages)
  recovers from DRT-1231 by moving the pin's cell and its row neighbours
  (flow/route_recovery.tcl), six times at most.
