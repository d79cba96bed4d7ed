Slice compositor integration notes
==================================

The slice compositor is delivered as a hardened, flat block with its own clock
trees, power grid and routing on Metal1 to Metal5. You place it in the channel
between the statistics block to the north and the memory interface to the
south, and connect its supplies from TopMetal2.

Views
-----

``make views BUILD=build/flow`` writes every view into ``build/flow/views``
from the final database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``slice_compositor.gds``
     - layout, cells and macros merged
   * - ``slice_compositor.lef``
     - abstract with pins and obstructions of Metal1 to TopMetal1
   * - ``slice_compositor_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, each written in a session with that corner alone
   * - ``13_final.v``
     - netlist
   * - ``13_final.spef``, ``13_final_slow.spef``, ``13_final_fast.spef``
     - parasitics at typical, and with the capacitance scaled by 1.12 for
       slow and 0.88 for fast, as each timing view was written
   * - ``slice_compositor.sdc``
     - functional constraints as the block was closed
   * - ``slice_compositor.pins``
     - pin order: name, direction, layer and centre of every pin

Pins and clocks
---------------

The pixel inputs are on the west edge and the fused outputs on the east edge,
both on Metal3 in the logic band. ``clk`` and ``rst_n`` enter at the centre of
the south edge, and the ring and scan ports at its west end, on Metal2.

The port budgets of the specification count from the mean clock arrival at
the block's registers, so the block's insertion delay is common to both ends
of a port path. At the top level, balance your registers against that mean
(about 3.0 ns at slow and 1.3 ns at fast on the pixel clock, see the clock
report of ``make signoff``). The macros inside are clocked 1.0 to 1.3 ns
(slow) ahead of their lane's registers by design.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``),
2.2 um wide at a 75.6 um pitch, running north to south over the whole block.
Nothing of the block is on TopMetal2. Run your TopMetal2 straps east to west
across them and drop vias where they cross. Sign-off feeds the block at such
crossings, with VDD and VSS straps alternating every 75 um
(``signoff/power_sources.toml``, written by ``make power-sources``). The 3%
static drop limit of the specification is the block's own share.

Test
----

Hold ``scan_mode`` and ``scan_en`` low in functional operation. For shift,
set both high and clock ``clk`` and ``ring_clk`` at 20 MHz. Chains 0 to 7 run
on ``clk`` from ``scan_in[k]`` to ``scan_out[k]``, and chain 8 on ``ring_clk``.
Their lengths are in ``build/flow/reports/scan_chains.txt``.
