Area breakdown of release 1.0
=============================

Release 1.0 (commit 6a23929) synthesizes to 92,577 logic cells and 14,203
flip-flops with ``make synth``. That is 99.5% of the 93,000 that the size check
allows, so a change that adds logic has no room. This record splits the 1.0
netlist by unit and estimates each area measure of release 1.1 before the RTL
changes.

Flip-flops by unit
------------------

The flip-flop counts come from the flat netlist of ``make synth``, whose
flip-flops are named after their registers. The lane rows sum all three lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - what the registers hold
   * - ``coefficient_divider``
     - 2,914
     - divider stages (partial remainder, quotient bits, divisor and 3d in each
       of 4 stages), the intensity and p sums and the sign carried past the
       divider, the products of the moments, epsilon
   * - ``box_moments``
     - 2,718
     - I rows y-2 to y-6 delayed two columns, the five window columns of the
       four sums, the five products, position flags
   * - ``coefficient_filter``
     - 2,421
     - I rows y-5 to y-7 carried from cycle 9 to cycle 26, the a and b windows
       and totals, the coefficient column, the Laplacian window, the product
       halves
   * - lane registers outside the units
     - 1,732
     - valid, first and active pipelines (38 deep), macro read data, phase
       flag copies, the latched geometry
   * - ``scatter_inverter``
     - 887
     - recovery divider stages, frame constants, the sign and contrast carried
       past the divider
   * - twelve ``line_memory`` wrappers
     - 840
     - registered address, write data and controls of each macro
   * - ``fusion_normalizer``
     - 676
     - tag pipelines (47 deep), products, sums, divider stages
   * - ``dark_channel`` and ``airlight_estimator``
     - 504 and 337
     - position flags, window minima, product halves, the serial divider and
       multiplier of R
   * - top level
     - 694
     - hold, pending and lane configuration copies, status, beat registers
   * - ``config_ring``, ``input_stage``, ``config_crossing``, resets
     - 480
     - ring shift register, counters and measurements, handshakes
   * - total
     - 14,203
     -

Cells by unit
-------------

``make unit-breakdown`` runs the same synthesis steps with the hierarchy kept.
ABC then cannot merge logic across units, so the total is 4% above the flat
count. Logic cells exclude ``sg13g2_buf_1`` and the macros.

.. list-table::
   :header-rows: 1

   * - unit (instances)
     - logic cells
     - flip-flops
   * - ``box_moments`` (3)
     - 18,102
     - 3,078
   * - ``coefficient_divider`` (3)
     - 17,202
     - 1,461
   * - ``shared_divider`` in the coefficient divider (3)
     - 14,276
     - 1,578
   * - ``coefficient_filter`` (3)
     - 14,275
     - 2,637
   * - ``dark_channel`` (3)
     - 10,012
     - 567
   * - ``scatter_inverter`` and its ``pipeline_divider`` (3)
     - 6,972
     - 1,101
   * - ``fusion_normalizer`` and its ``pipeline_divider``
     - 5,273
     - 649
   * - ``airlight_estimator`` (3)
     - 2,616
     - 453
   * - ``line_memory`` (12)
     - 2,484
     - 1,704
   * - ``input_stage``, ``config_ring``, ``config_crossing``
     - 4,298
     - 1,081
   * - lanes' own logic, clock gates, synchronizers
     - 730
     - 420
   * - total
     - 96,240
     - 14,729

Estimates
---------

Each operator was synthesized alone with the block's synthesis script to
estimate the measures. A multiplier that a stage splits into two halves
computed side by side costs more than both halves' worth of one multiplier,
since Booth recoding of a 5-bit operand is inefficient. A 5 x 28 half product
takes 1,124 cells, and a full 10 x 28 product 1,696.

.. list-table::
   :header-rows: 1

   * - measure
     - one instance, logic cells
     - estimate, whole block
   * - ``dark_channel``, one 5 x 28 half product used in both cycles
     - 1,124
     - -3,300
   * - ``coefficient_filter``, one 21 x 6 half product used in both cycles
     - 747
     - -2,200
   * - ``coefficient_divider``, one 15 x 8 half product used in both cycles
     - 643
     - -1,900
   * - ``shared_divider``, two radix-2 steps in series a cycle, no 3d adder or
       registers (coefficient divide only)
     - 232 a subtractor, 64 flip-flops and multiplexers a stage
     - -4,300
   * - ``scatter_inverter``, recovery divide in ``shared_divider`` form
     - about 540 a lane
     - -1,600
   * - ``fusion_normalizer``, three weight products on two multipliers, divide
       in ``shared_divider`` form
     - 834 a product
     - -1,500
   * - ``coefficient_divider``, one subtractor for the numerator magnitude
     - 232
     - -700
   * - total
     -
     - about -15,500, to about 77,000

The estimates leave out the registers that hold a first-cycle half and the
operand multiplexers, about 300 flip-flops in all. They reach about 77,000
logic cells, about 3,000 short of the 74,000 target, so the measures are
measured on the whole block one by one before further ones are chosen.
