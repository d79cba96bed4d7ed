Interface ECO
=============

The interface ECO revision is built by ``make eco`` on the base's final
database (``13_final``) in three stages: ``14_eco_place`` (pins and
repeaters), ``15_eco_route`` (routing with every other wire held) and
``16_eco_final`` (extraction, netlist, reports), then GDS. The plan and its
budget are in the specification, section Interface ECO. These runs decided
how it works. The development runs used the base database of the signed-off
build in their own folder, and the last of them is the ``make eco`` run in the
main build folder, on 6 threads.

The budgets bind
----------------

The ECO configuration includes ``signoff/interface_eco.limits.toml`` ahead of
the locked limits. With the base's 4.0 ns constraints in its place,
``signoff run --early`` on the placed base fails both budgets
(``make eco-budget-fault``)::

    FAIL  sdc          19 of 21 items passed, 79 s
            fail input_delay/func: pix_frame, pix_line, pix_slice0[0] and 30 more: [0, 4] ns as written at slow_1p08V_125C (min at most 0, max at least 5.5)
            fail output_delay/func: fused_frame, fused_line, fused_pixel[0] and 12 more: [0, 4] ns as written at slow_1p08V_125C (min at most 0, max at least 5)

With ``constraints/eco/func.sdc`` the same early run passes 21 of 21 items.

Routing with held wires
-----------------------

The base's repair stage routes the whole block again, because the router
cannot read back the jogs at the macros' off-grid pins. The ECO must keep the
clock wires, so ``flow/eco_route.py`` reads the placed DEF in a scratch
session, turns the wires of every net that the ECO does not change into
special wires, routes the 129 changed nets (114 repeater nets and the 15
port nets), and splices their routes into the placed DEF.

.. list-table::
   :header-rows: 1

   * - run
     - what was held
     - result
     - cause and next step
   * - ``eco_held1``
     - 123,471 nets, 1,474,888 path shapes
     - 5 to 6 violations, unchanged over 64 iterations (11 minutes): shorts
       and spacing at repeater pins with held Metal2 wires, one of them a
       clock leaf
     - the path iterator skips the router's patches (181,084 in 79,495
       nets), so the held set was incomplete; the repeaters stood under held
       Metal2 wires over their pins
   * - ``eco_held2``
     - the same nets with their patches, 1,655,941 shapes; repeaters only on
       sites whose pin tracks are clear
     - 72 violations after two iterations, the third had not ended after
       15 minutes and was stopped
     - the global routes ran on Metal3, where the band's tracks are taken by
       held wires that the global router does not count
   * - ``eco_held3``, ``make eco``
     - as ``eco_held2``, with the global routes steered to Metal4 and Metal5
     - 228, 35, 21, then 0 violations; antenna check 0 nets; 3 minutes
     - kept

The router's lines of the kept run::

    [INFO DRT-0199]   Number of violations = 228.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.
    eco: round 1: 0 violations, releasing 0 held nets (180 s)
    eco: spliced 129 routed nets into build/flow/15_eco_route.def (188 s)
    [INFO ANT-0002] Found 0 net violations.

The new wires are 5.7 mm on Metal2, 14.3 mm on Metal3, 7.1 mm on Metal4 and
47.3 mm on Metal5. The script would release a held non-clock net that meets a
changed net, and route it again, but no such net was needed.

Plan and build
--------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - built
   * - pins
     - western third of the north edge, in the channel, team's order
     - Metal2, x 1006.08 to 1073.28 um, 4.8 um apart, west to east
   * - repeaters
     - ``sg13g2_buf_8`` every 600 um, about 120
     - 114 (7 to 9 an output), 30 um after each ``sg13g2_buf_1`` driver
   * - route
     - 4.2 to 4.8 mm west along the band and up the channel
     - 4195 to 4781 um by the script's measure
   * - cells against 800
     - about 120
     - 114 added, 0 resized, 0 moved
   * - filler cells
     - removed only under new cells
     - 287 removed, 252 new ones in the gaps; not counted against the 800,
       because they carry no logic, and ``signoff`` counts neither
   * - pixel inputs
     - no cells needed
     - none added

Before and after
----------------

Port paths of the flow's extraction (``reports/14_eco_before.ports.summary``
on the base with the ECO budgets, ``14_eco_place`` on placement parasitics,
``16_eco_final`` extracted):

.. list-table::
   :header-rows: 1

   * - figure
     - base, ECO budgets
     - placed
     - ECO, extracted
   * - ``fused_*`` setup at slow
     - 2.834 ns (east pins)
     - 0.878 ns
     - 1.282 ns
   * - ``fused_*`` hold at fast
     - 0.246 ns
     - 1.567 ns
     - 0.761 ns
   * - ``pix_*`` setup at slow
     - 1.291 ns
     - 1.334 ns
     - 1.305 ns
   * - ``pix_*`` hold at fast
     - 0.140 ns
     - 0.137 ns
     - 0.134 ns
   * - whole block setup and hold
     - 0.353 and 0.040 ns (``signoff``)
     -
     - 0.351 and 0.042 ns

The placement estimate was pessimistic by 0.40 ns, because the routes took
Metal5 (0.68 ohm/um) where the estimate assumes the average signal layer.

Clock report (``make clock-report`` and ``make eco-clock-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - ``clk`` insertion at slow, min / mean / max
     - 2.602 / 3.036 / 3.358 ns
     - 2.604 / 3.043 / 3.365 ns
   * - ``clk`` insertion at fast, min / mean / max
     - 1.124 / 1.316 / 1.448 ns
     - 1.125 / 1.319 / 1.450 ns
   * - ``ring_clk`` insertion at slow and fast
     - 2.009 to 2.224, 0.879 to 0.990 ns
     - unchanged
   * - macro advance at slow
     - 1.121 to 1.254 ns
     - 1.116 to 1.254 ns
   * - macro advance at fast
     - 0.527 to 0.570 ns
     - 0.526 to 0.570 ns
   * - port registers from the mean, slow and fast
     - -0.146 and 0.110 ns
     - -0.146 and 0.116 ns

The clock wires are the same shapes (``make check-clock-wires``: 3705 clock
nets, 110,045 identical shapes). The small shifts come from the new Metal5
wires beside and above clock wires in the band, whose coupling the extraction
adds to the clock nets: lane 2's macro clocks arrive up to 61 ps later at slow
(``u_lane2.u_mem_coef1`` 1.843 to 1.903 ns), and the advance stays inside the
1.0 to 1.3 ns window.

Project checks on the ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock-wires``
     - pass: 3705 clock nets with the same pins and 110,045 identical shapes
   * - ``make check-eco-pins``
     - pass: 15 fused pins on the north edge from 1006.08 to 1073.28 um, in
       the team's order, 63 other ports with exactly their pin shapes, die
       and core unchanged
   * - ``make eco-disturbance``
     - pass: 114 standard cells added, resized or moved (limit 800), no
       macro or sequential cell changed
   * - ``make check-eco-floorplan``
     - pass: utilization 52.3%, fused pins north in the interface channel,
       channel empty, signal routing Metal2 to Metal5, chains intact

The first floorplan check of the ECO failed with ``routing layers end at
level -1``, because the DEF that the ECO database is read from does not carry
the routing layer setting. ``flow/eco_load.tcl`` now sets it again.
