Hand-off of both revisions
==========================

The release run (``runs/release.rst``) wrote the views of both revisions with
``make views`` and checked them with ``make check-views``. This record gives
the check's figures and the comparison of the two databases. The integration
notes, section Views, describe the files and the pin order format.

What the views were written from
--------------------------------

.. list-table::
   :header-rows: 1

   * - revision
     - database, netlist, parasitics, layout
     - constraints
   * - base
     - ``13_final.odb``, ``.v``, ``.spef``, ``_slow.spef``, ``_fast.spef``,
       ``.gds``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - interface ECO
     - ``16_eco_final.odb``, ``.v``, ``.spef``, ``_slow.spef``,
       ``_fast.spef``, ``.gds``
     - ``constraints/eco/func.sdc``, ``constraints/eco/shift.sdc``

Each corner's Liberty was written in an OpenROAD session with that corner
alone. The macros have Liberty views at every corner, so no view rests on a
typical-only macro model. A figure that you read from a Liberty model or the
abstract alone is an estimate. The final figures come from flat timing with
the netlist and parasitics.

Abstracts against the databases
-------------------------------

Both abstracts give the die as 6379.200 x 1610.280 um and 78 pins, each with
the database's direction, edge, layer and position, and obstruct Metal1 to
Metal5 and TopMetal1. The pin order files list the 76 signal pins.

.. list-table::
   :header-rows: 1

   * - edge and layer
     - base pins
     - ECO pins
   * - north, Metal2
     - 0
     - 15 (``fused_*``)
   * - east, Metal3
     - 15 (``fused_*``)
     - 0
   * - south, Metal2
     - 28
     - 28
   * - west, Metal3
     - 33
     - 33
   * - TopMetal1 supply straps
     - 2
     - 2

Timing models against static timing
-----------------------------------

The check times each corner's netlist, parasitics and functional constraints
in OpenSTA, without derates and output load, as the models are written, and
compares the clock-to-output of every ``fused_*`` output and the setup of
every ``pix_*`` input, rising and falling, with the model's arc. The
tolerance is 2 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - base, largest difference
     - ECO, largest difference
   * - slow
     - 0.19 ps (``fused_frame``)
     - 0.03 ps
   * - typical
     - 0.11 ps
     - 0.02 ps
   * - fast
     - 0.07 ps
     - 0.02 ps

Lines of the slow tables::

    port             slow arc          lib rise  sta rise  lib fall  sta fall diff ps
    fused_frame      clock-to-output     3.9598    3.9600    3.8725    3.8727    0.19   (base)
    fused_pixel[3]   clock-to-output     6.2355    6.2355    6.0589    6.0589    0.00   (ECO)

The ECO's clock-to-output at slow is 5.06 to 6.24 ns against 3.79 to 4.75 ns
in the base, because of the 4.2 to 4.8 mm of repeated route to the north
pins. Both count from the ``clk`` pin and hold the block's clock insertion
delay.

Comparison of the two databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - cells added, removed, resized, moved
     - 114 added, 0 removed, 0 resized, 0 moved (goals: at most 760, 20
       and 20)
     - ``signoff`` frozen of the ECO configuration, release run
   * - nets rerouted
     - 129 (114 repeater nets and the 15 port nets)
     - the same
   * - clock tree (cells, places, sinks)
     - 0 changes
     - the same
   * - clock wires
     - 3705 clock nets with the same pins and 110,045 identical shapes
     - ``make check-clock-wires``, release run
   * - disturbance against 800
     - 114 standard cells added, resized or moved, no macro or sequential
       cell changed; 287 filler cells removed and 252 added, not counted
     - ``make eco-disturbance``, release run; ``14_eco_place`` report
   * - pins
     - 15 fused pins on the north edge from 1006.08 to 1073.28 um in the
       team's order, 63 other ports with exactly their pin shapes, die and
       core unchanged
     - ``make check-eco-pins``, release run

Checks seen to fail
-------------------

``make eco-faults check-views-fault`` plants a fault in a copy of the base
database or views and passes only when the check fails on it. It ran on the
signed-off build's base database before the release run, with every case
failing as intended.

.. list-table::
   :header-rows: 1

   * - planted fault
     - line of the failing check
   * - one clock segment moved by a site
     - ``clknet_leaf_24_clk_regs wire differs, 1 shapes lost, 1 gained``
   * - one clock wire removed, in the ECO and in the start
     - ``wire differs, 41 shapes lost, 0 gained`` and ``has no wire in the
       start database``
   * - one flip-flop moved to another clock net
     - ``clknet_leaf_24_clk_regs connects other pins in the ECO``
   * - fused pins east of the channel
     - ``fused_valid on Metal2 (1234.940 ...) outside the channel`` and the
       floorplan check's ``pins off their sides``
   * - two fused pins swapped
     - ``fused pins out of order west to east``
   * - ``rst_n`` moved by 10 sites
     - ``1 other ports differ: rst_n``
   * - 801 cells added, resized or moved
     - ``801 standard cells added, resized or moved, limit 800``
   * - one flip-flop moved
     - ``1 sequential cells changed``
   * - one pin taken from the abstract, one arc moved by 5 ps
     - ``pin fused_valid is missing from the abstract`` and ``pix_frame setup
       rise: Liberty -1.3438 ns, timing -1.3488 ns``

What was not checked
--------------------

The view check compares only the ports' clock-to-output and setup at zero
external load. Hold, the ring, reset and scan arcs, and the shift mode have
no Liberty check, and the timing check uses the same OpenSTA as the writer.
The abstract's obstructions are checked by layer, not by area.
