Setup repair at placement
=========================

With the lane units in the RTL, the placed slack fell from -0.711 ns after
global placement to -1.439 ns after detailed placement. The new worst path ran
from ``u_lane1.u_box_moments.cycle[9].row_zero`` to
``u_lane1.u_box_moments.column_single[9]`` through 66 cells, and a string of
``sg13g2_buf_1`` cells that setup repair had inserted on it::

     1    0.009    0.075    0.206    1.459 ^ rebuffer45470/X (sg13g2_buf_1)
     1    0.009    0.070    0.148    1.607 ^ rebuffer45469/X (sg13g2_buf_1)
     1    0.010    0.078    0.151    1.758 ^ rebuffer45468/X (sg13g2_buf_1)
    ...
    -1.439   slack (VIOLATED)

Repair buffered a side branch of the box sums and legalization then stretched
the chain. The same global placement was taken through detailed placement
three ways.

.. list-table::
   :header-rows: 1

   * - setup repair
     - WNS (ns)
     - TNS (ns)
     - cell area (um2)
   * - sizing, pin swaps and buffering
     - -1.439
     - -8.8
     - 1,877,468
   * - none
     - -0.812
     - -4.7
     - 1,875,904
   * - sizing and pin swaps, no buffering
     - -0.341
     - -1.4
     - 1,876,102

The place stage now repairs with ``-skip_buffering``. Long wires and fanout are
still buffered by ``repair_design`` ahead of it. The worst path is again
``column_double`` in the box sums, which the RTL has to shorten.
