First synthesis
===============

The pre-freeze RTL was synthesized flat at the slow corner (slow_1p08V_125C)
by ``make synth``, with flip-flops named after their registers. Two ABC
scripts were tried, the platform's area script (``map`` with buffering and
sizing) and the default script of Yosys (``&nf`` with the 10 ns delay target).
Both runs were then placed by the same flow to compare their timing.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - platform area script
     - Yosys default script
   * - logic cells (buffers and ties aside)
     - 31,000
     - 111,864
     - 91,696
   * - ABC buffers
     -
     - 117,173
     - 3,204
   * - flip-flops
     - about 8,000
     - 13,612
     - 13,612
   * - clock gates
     -
     - 114
     - 114
   * - standard-cell area before scan
     - 0.8 mm2 after scan
     - 2.41 mm2 (1.56 mm2 without the buffers)
     - 1.50 mm2
   * - sign-off size check (at most 93,000)
     -
     - fails (111,850)
     - passes

The design comes in at about three times the planned 31,000 cells with either
script. A hierarchical synthesis with the Yosys script gives the split below,
against the budget of the plan.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - budget
   * - each lane
     - 26,050
     - about 9,000
   * - ``coefficient_divider`` (with its ``shared_divider`` of 3,900)
     - 8,895
     -
   * - ``box_moments``
     - 5,276
     -
   * - ``coefficient_filter``
     - 4,736
     -
   * - ``dark_channel``
     - 3,226
     -
   * - ``scatter_inverter`` (with its divider)
     - 2,023
     -
   * - ``airlight_estimator``
     - 827
     -
   * - four ``line_memory`` wrappers
     - 832
     -
   * - ``fusion_normalizer``
     - 4,691
     - 2,500
   * - ``input_stage``, ``config_ring``, ``config_crossing``
     - 4,130
     - 1,500

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - area script WNS / TNS (ns)
     - Yosys script WNS / TNS (ns)
   * - global placement
     - -0.040 / -0.1
     - -0.788 / -4.9
   * - detailed placement
     - -0.120 / -0.3 (no setup repair)
     - -0.384 / -2.0 (with setup repair)

The area script's mapping is faster by about 0.75 ns at global placement, which
is the known behaviour of the two scripts on this kit, but its netlist holds more cells than sign-off
allows. The flow therefore uses the Yosys script (``abc_script`` in
``flow/settings.tcl``). The worst path is the same in both runs (see the
placement record).

Not checked
-----------

The ABC target period and a retimed mapping were not tried. The counts rest on
RTL that was still changing, so they must be taken again at RTL freeze.
