Floorplan sizes
===============

The outline follows the plan's estimate until RTL freeze. Every size below is
set in ``flow/settings.tcl`` or derived from it by the floorplan and macro
scripts, and ``scripts/check_floorplan.tcl`` holds the placed design to it.

Outline
-------

The core is 5,499.84 um wide (11,458 sites of 0.48 um) and 1,379.70 um tall
(365 rows of 3.78 um). The die adds 10.08 um (21 sites) on the east and west
and 11.34 um (3 rows) on the north and south, so that the core corner lies on
the site grid and on the routing tracks. The core is 3.99 times as long as it
is tall.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macro
     - from its LEF
     - 784.48 x 336.46 um
   * - end channels
     - 100 um west for the ring and scan ports, 100 um east
     - 200 um
   * - channels between columns
     - (5,499.84 - 200 - 6 x 784.48) / 5, rounded down to sites
     - 118.56 um
   * - column pitch
     - 784.48 + 118.56
     - 903.04 um
   * - clock entry
     - centre of the third south channel, 10.08 + 100 + 3 x 784.48 + 2.5 x 118.56
     - x = 2,759.92 um (die centre 2,760.00)
   * - logic band
     - 1,379.70 - 2 x 336.46 - 2 x 40 halo
     - 626.78 um of rows
   * - planned utilization
     - (0.8 mm2 of cells + 3.17 mm2 of macros) / 7.59 mm2
     - 52%

Equal channels put the middle channel of the south row at the die centre, so
``clk`` and ``rst_n`` enter there and reach the band without crossing a macro.
The rows inside the channels between macro columns are removed. A channel row
is only 38.56 um wide, most of them are crossed by no TopMetal1 strap, and the
channels are left to the routes that leave the macros and the band. The west
and east ends keep 60 um of rows beside the macros, which the first and last
TopMetal1 straps reach (the straps start 28.32 um from each core edge).

Interface channel
-----------------

The channel between the first two north macros spans x = 894.56 to 1,013.12 um.
It holds no rows, no supply wire on Metal2 or Metal4, and a partial placement
blockage of 20% covers its mouth 80 um into the band. Global routing keeps half
of its Metal2 and Metal4 capacity free (``reserve_interface_channel`` in
``flow/common.tcl``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch
   * - Metal1
     - rails on the rows
     - 0.44 um
   * - Metal5
     - straps over each macro, crossing its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
     - 2.0 um at 24 um
   * - TopMetal1
     - straps over the whole block, which are its supply pins
     - 2.2 um at 75.6 um

Outline at RTL freeze
---------------------

The placed pre-freeze design holds 1.88 mm2 of cells, so utilization is 66.5%
on this outline, against 52%. Cells and macros of 5.04 mm2 at 52% need a core of
9.70 mm2, about 6.23 mm by 1.56 mm at four to one. The clock tree and hold
repair will add to the cells, so the outline must be set from the area measured
at RTL freeze.
