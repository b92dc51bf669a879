Pulse gates fenced into the south-east region
=============================================

Run ``region-fence``: ``make place`` on the flow of commit ``fb0a1fe`` with the three pulse gates (1,207 cells,
about 19,500 um2) grouped into a region covering the south-east, from 20 um east of the delay lines to the core's
east edge and up to the keep-out. The aim was to bring the south-east region from 48.2% (signoff-2) into the 50 to
60% that the floorplan plan asks of every region, by moving a whole unit along the data flow.

The placer took the region as a fence for every other cell too, with the region type set to inclusive or left at
its default alike:

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - signoff-2 layout
     - region-fence
   * - west column
     - 52.3%
     - 75.2%
   * - middle column
     - 54.1%
     - 76.3%
   * - south-east
     - 47.0%
     - 9.4%
   * - worst setup slack
     - +0.503 ns
     - -0.255 ns

The change was dropped. Balancing the south-east needs either a region type that this placer honours only for its
members, or units placed there by another means, and is left open in ``signoff/pending``.
