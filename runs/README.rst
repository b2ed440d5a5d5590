Runs
====

Figures come from commit 5b637ee (first-pass RTL) unless a row says
otherwise. Timing is at SS with 5% OCV, 30 ps setup uncertainty and
estimated placement parasitics; hold at SS with 8 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - place-slice, first
     - global placement
     - -962.6
     - -3,233,757
     - 10.3
     - 1.89% tiles in routability iterations
     - not routed
     - 80,146 cells, 11,155 um2
   * - place-slice, scan enable fixed
     - detailed placement
     - +2.2
     - 0
     - +10.4
     - not read
     - not routed
     - 80,087 cells, 10,996 um2, die 171.1 x 162.0 um
   * - place-top, first
     - placement of the spine
     - -95.0
     - -200.1
     - +6.0
     - not read
     - not routed
     - die 413.0 x 388.8 um

Records
-------

* ``slice_first_place.rst``: the scan-enable buffer chain and the cell count.
* ``top_first_place.rst``: the first top floorplan and what its check found.

Pictures: ``asc_slice_place.png`` (placed slice), ``asc_top_place.png`` (top
floorplan with the slices as blocks).
