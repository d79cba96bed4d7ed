Placement of the pre-freeze RTL
===============================

The pre-freeze RTL (91,696 logic cells, Yosys ABC script) was taken through
``make place``, then ``make congestion``, ``make image``, ``make check-floorplan``
and ``make early``. The run took 10.7 minutes on 8 threads from synthesis to
detailed placement. Timing is at the slow corner with 5% derates, 0.3 ns setup
uncertainty, ideal clocks, scan cells and clock gates in, and parasitics
estimated from placement.

.. image:: placed.png

Macros are grey and the interface channel mouth is orange. The flip-flops of
lanes 0, 1 and 2 are blue, green and orange, and all other cells dark grey.
Each lane's registers stay within its own pair of macro columns.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - global placement
     - -0.788
     - -4.9
     - -0.618
     - 1,872,248
   * - detailed placement, after setup repair
     - -0.384
     - -2.0
     - -0.623
     - 1,874,364
   * - trial global route
     - -1.295
     - -101.9
     - -0.611
     - 1,874,364

The hold figure is the macro input hold (``A_DIN``) against an ideal clock, which
the macro clock advance after the tree is meant to close.

Worst paths
-----------

Every failing endpoint is a bit of ``column_double`` in ``box_moments``::

    Startpoint: u_lane1.u_box_moments.cycle[9].row_zero$_DFF_P_
    Endpoint: u_lane1.u_box_moments.column_double[20]$_DFF_P_
       9.746   data arrival time
       9.362   data required time
      -0.384   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - cells on the path
   * - ``u_lane1.u_box_moments.column_double[20]``
     - -0.384
     - 42
   * - ``u_lane1.u_box_moments.column_double[21]``
     - -0.379
     - 41
   * - ``u_lane1.u_box_moments.column_double[22]``
     - -0.332
     - 42
   * - ``u_lane1.u_box_moments.column_double[11]``
     - -0.328
     - 49

The path selects the column between fresh and stored rows (``row_zero``), forms
five 10 by 10 bit products and sums them in one cycle. The same path in lane 0
fails by 1.21 ns at global route. The flow does not edit RTL. Splitting the
product sum over two stages, or registering the selected column, would remove
this path.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - measure
     - value
   * - RUDY, largest bin off the macros
     - 103%
   * - RUDY, top percentile
     - 86%
   * - RUDY, bins at 100% or more
     - 0.00%
   * - pins per 10 um bin, largest and top percentile
     - 42 and 33
   * - global route overflow
     - 0 on every layer
   * - global route usage, Metal2 to Metal5
     - 43%, 43%, 7%, 10%
   * - global route wire length
     - 6.74 m

The wire density reaches its capacity only in single bins, and the pin density
shows no hot spot. The global route confirms it with no overflow, so the band
and the channel mouths have room. Metal4 and Metal5 stay lightly used, which
leaves capacity for the interface ECO and for the clock tree.

Checks
------

``make early`` gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passed on the placed database, in both modes. ``make check-floorplan`` passed
every item except utilization (66.4% against 52%, see the floorplan record).

Not run
-------

No clock tree, detailed route or DRC was run, so the DRC count is not known.
Hold was not repaired. The scan chains are not stitched yet.
