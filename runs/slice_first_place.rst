Slice, first placement
======================

The first placement of the slice (first-pass RTL, make place-slice) ended
962.6 ps short of the 909 ps period. Every one of the worst paths started at
``scan_en``::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_egress/u_leaf_packer/store_data[1879]$_SDFFE_PN0P_
     1    0.9   10.2    2.6    2.6 v scan_en (in)
    10   16.1   76.5   53.5   56.1 v input7556/Y (BUFx2_ASAP7_75t_L)
    15   25.5   28.5   45.2  101.3 v load_slew911/Y (BUFx12f_ASAP7_75t_L)
    ...
    20   24.3   23.8   37.3 1787.8 v load_slew150/Y (BUFx16f_ASAP7_75t_L)
                            -962.6   slack (VIOLATED)

Cause: the flow left ``scan_en`` free so that hold repair sees the shift
paths, and timed it from the clk_core edge with the spine budget. Its 13,622
scan-enable pins were then buffered by repair_design as a chain of about
fifty buffers. The enable is static in every sign-off mode.

Fix: the flow's SDC now gives ``scan_en`` an input delay of 0 from the clock
edge, which still times its tree and keeps the pins constrained. The next
run placed with +2.2 ps of setup slack and +10.4 ps of hold slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS
     - -962.6 ps
     - +2.2 ps
   * - hold WNS
     - +10.3 ps
     - +10.4 ps
   * - cells placed
     - 80,146
     - 80,087

Open: the slice maps to 82,153 cells at synthesis, against the
specification's 42,000 planned and the sign-off bar of 1.5 times that. Wide
registers with synchronous reset and enable cost about three ASAP7 cells a
bit, and the packers hold storage twice. The derived outline (171.1 by
162.0 um) is therefore larger than the planned 140 by 130 um. Routing,
clock tree and the scan-mode hold repair were not run.
