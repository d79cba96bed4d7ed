Placement of the pre-freeze RTL
===============================

The pre-freeze RTL with its lane units (92,067 logic cells and 13,618
flip-flops, Yosys ABC script) was taken through ``make place``, then
``make image``, ``make congestion``, ``make check-floorplan`` and ``make early``.
Setup repair sizes cells and inserts no buffers (see the setup repair record).
The run took about 11 minutes on 8 threads from synthesis to detailed
placement. Timing is at the slow corner with 5% derates, 0.3 ns setup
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
     - -0.711
     - -3.8
     - -0.616
     - 1,874,901
   * - detailed placement, after setup repair
     - -0.341
     - -1.4
     - -0.623
     - 1,876,102
   * - trial global route
     - -1.361
     - -97.4
     - -0.612
     - 1,876,102

The hold figure is the macro input hold (``A_DIN``) against an ideal clock, which
the macro clock advance after the tree is meant to close.

Worst paths
-----------

Every failing endpoint is a bit of ``column_double`` in ``box_moments``::

    Startpoint: u_lane1.u_box_moments.cycle[9].row_zero$_DFF_P_
    Endpoint: u_lane1.u_box_moments.column_double[21]$_DFF_P_
    -0.341   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - cells on the path
   * - ``u_lane1.u_box_moments.column_double[21]``
     - -0.341
     - 42
   * - ``u_lane1.u_box_moments.column_double[22]``
     - -0.337
     - 45
   * - ``u_lane1.u_box_moments.column_double[20]``
     - -0.237
     - 45
   * - ``u_lane2.u_box_moments.column_double[21]``, from ``u_lane2.transmission_read_data[3]``
     - -0.140
     - 37

The path selects the column between fresh and stored rows (``row_zero``), forms
five 10 by 10 bit products and sums them in one cycle. The same path fails by
1.36 ns at the trial global route, where it is still the worst. The flow does not edit RTL. Splitting the
product sum over two stages, or registering the selected column, would remove
this path.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - measure
     - value
   * - RUDY, largest bin off the macros
     - 101%
   * - RUDY, top percentile
     - 86%
   * - RUDY, bins at 100% or more
     - 0.00%
   * - pins per 10 um bin, largest and top percentile
     - 42 and 33
   * - global route overflow
     - 0 on every layer
   * - global route usage, Metal2 to Metal5
     - 43%, 43%, 7%, 11%
   * - global route wire length
     - 6.86 m

The wire density reaches its capacity only in single bins, and the pin density
shows no hot spot. The global route confirms it with no overflow, so the band
and the channel mouths have room. Metal4 and Metal5 stay lightly used, which
leaves capacity for the interface ECO and for the clock tree.

Checks
------

``make early`` gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passed on the placed database, in both modes. ``make check-floorplan`` passed
every item and left utilization open (66.5% against the 52% that binds from
RTL freeze, see the floorplan record).

Not run
-------

No clock tree, detailed route or DRC was run, so the DRC count is not known.
Hold was not repaired. The scan chains are not stitched yet.
