Slice compositor integration notes
==================================

The slice compositor is delivered as a hardened, flat block with its own clock
trees, power grid and routing on Metal1 to Metal5, in two revisions that
differ only in the fused output's pins and port budgets. You place it in the channel
between the statistics block to the north and the memory interface to the
south, and connect its supplies from TopMetal2.

Views
-----

Both revisions of the block ship. The base revision has the fused output on
the east edge. The interface ECO revision moves it to the western third of the
north edge, with its own port budgets. Release 1.2 changes both by metal
only, so each 1.2 revision has the pins and port budgets of its 1.1 start.
``make views`` writes the 1.1 revisions and ``make views-metal`` the 1.2
revisions, each into a folder of its own, with each corner's timing model in
an OpenROAD session of its own, because with several corners loaded the fast
model takes the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - revision
     - folder
     - written from
   * - base
     - ``build/flow/views/base``
     - ``13_final.odb``, ``.v``, ``.spef``, ``_slow.spef``, ``_fast.spef``
       and ``.gds``, with ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
   * - eco
     - ``build/flow/views/eco``
     - ``16_eco_final.odb``, ``.v``, ``.spef``, ``_slow.spef``,
       ``_fast.spef`` and ``.gds``, with ``constraints/eco/func.sdc`` and
       ``constraints/eco/shift.sdc``
   * - metal (1.2 base)
     - ``build/flow/views/metal``
     - ``17_metal.odb`` and its files, with the base's constraints
   * - eco_metal (1.2 interface ECO)
     - ``build/flow/views/eco_metal``
     - ``18_eco_metal.odb`` and its files, with the interface ECO's
       constraints

Every folder holds the same files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``slice_compositor.odb``
     - routed database
   * - ``slice_compositor.gds``
     - layout, cells and macros merged
   * - ``slice_compositor.v``
     - netlist
   * - ``slice_compositor.spef``, ``_slow.spef``, ``_fast.spef``
     - parasitics at typical, and with the capacitance scaled by 1.12 for
       slow and 0.88 for fast, as sign-off scales them
   * - ``slice_compositor_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - functional timing models, each written in a session with that corner
       alone
   * - ``slice_compositor.lef``
     - abstract with pins and obstructions of Metal1 to TopMetal1
   * - ``slice_compositor_func.sdc``, ``_shift.sdc``
     - constraints of each mode as sign-off reads them, written at the slow
       corner, with the driving cell on every input
   * - ``slice_compositor.pins``
     - pin order

The timing models hold the functional mode with ``scan_en`` and
``scan_mode`` at 0, so the scan ports have no arcs in them. For shift timing,
use the netlist and parasitics with ``slice_compositor_shift.sdc``. The models
are written without the constraints' 5% derates and output loads, so you
apply your own derates at the top level. The models are written with no
driving cell on ``clk`` and ``ring_clk``, so every arc starts at the pin and
you add your own clock arrival there. A clock-to-output counts from the
``clk`` pin and includes the block's clock insertion delay, and a setup value
has that delay taken off, so it can be negative, as at the ``pix_*`` inputs of
the base revision. Each output pin carries the block's own load on that net
as its capacitance.

Figures that you take from the Liberty models or the abstract alone are
estimates. The models keep only the paths between ports and the registers
behind them, and the abstract hides every shape under its obstructions. The
final figures come from flat timing with the netlist and parasitics, and from
the merged GDS. The macros inside have Liberty views at every corner, so no
view rests on a typical-only macro model.

Pin order
~~~~~~~~~

``slice_compositor.pins`` has one line for each signal pin, with six fields
separated by spaces.

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - name
     - port name, with the bit index of a bus (``fused_pixel[3]``)
   * - direction
     - ``input`` or ``output``
   * - edge
     - ``north``, ``east``, ``south`` or ``west``, the die edge that the pin
       touches
   * - layer
     - pin layer
   * - position
     - centre of the pin along its edge in um, from the die's south-west
       corner
   * - order
     - 1, 2, and so on along the edge, west to east on the north and south
       edges and south to north on the east and west edges

The lines are grouped by edge, in the order north, east, south and west, and
sorted by order within an edge. ``VDD`` and ``VSS`` are TopMetal1 straps over
the whole block (see Power) and are not listed. A line of the base revision
reads as follows::

   fused_valid      output east  Metal3      799.680   1

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` checks each revision's folder and fails on any mismatch
or missing file. It reads the database and the abstract in OpenROAD, and each
corner's netlist, parasitics and functional constraints in OpenSTA.

.. list-table::
   :header-rows: 1

   * - item
     - held to
   * - files
     - every file above is present and not empty
   * - parasitics
     - capacitance unit 1, 1.12 and 0.88 pF at typical, slow and fast
   * - abstract
     - die size, pin count, and each pin's direction, edge, layer and
       position as in the database, obstructions on Metal1 to TopMetal1 only
   * - pin order
     - every signal pin of the database, with its direction, edge, layer,
       position and order
   * - timing models
     - clock-to-output of every ``fused_*`` output and setup of every
       ``pix_*`` input, rising and falling, within 2 ps of static timing
       without derates, output load and a driving cell on the clock ports

``make check-views-fault`` removes one pin from a copy of the base abstract,
moves one setup arc of its slow model by 5 ps, and writes a slow model with
the constraints' driving cell left on the clock ports. It passes only if the
check fails on all three. ``make check-views-metal`` checks the 1.2
revisions in the same way.

Pins and clocks
---------------

Both revisions hold the same logic, clock trees, flip-flops and macros, and
differ only in the fused output's pins, their repeaters and the port budgets.
Take the base revision under the current top-level floorplan, which takes
the fused output at the block's east edge. Take the interface ECO revision
under the revised floorplan, which places the display output block beside the
sensor receiver and takes the fused output in the western third of the north
edge. Both ship because the revised floorplan awaits approval.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - interface ECO
   * - ``pix_*`` inputs
     - west edge, Metal3, input delay 4.0 ns
     - west edge, Metal3, input delay 5.5 ns
   * - ``fused_*`` outputs
     - east edge, Metal3, in the logic band, output delay 4.0 ns
     - north edge, Metal2, x 1006.08 to 1073.28 um in the channel between
       the first two north-row macros, output delay 5.0 ns
   * - order of the ``fused_*`` pins
     - ``fused_valid``, ``fused_frame``, ``fused_line``, then
       ``fused_pixel[0]`` to ``[11]``, south to north
     - the same order, west to east, 4.8 um apart
   * - repeaters on the fused outputs
     - none beyond the pin drivers
     - 114 ``sg13g2_buf_8`` along the band, every 600 um
   * - ring, scan, clock and reset ports
     - as below
     - unchanged
   * - clock trees, flip-flops, macros
     - as built
     - unchanged, with the clock wires held
   * - sign-off configuration
     - ``signoff/slice_compositor.toml``
     - ``signoff/slice_compositor_eco.toml``

In both revisions, ``clk`` and ``rst_n`` enter at the centre of the south
edge, and the ring and scan ports at its west end, on Metal2. The other
budgets are those of the specification: 16 ns on the synchronous ``ring_*``
ports in the functional mode and 10 ns on every port in shift.

The port budgets of the specification count from the mean clock arrival at
the block's registers, so the block's insertion delay is common to both ends
of a port path. At the top level, balance your registers against that mean
(about 3.0 ns at slow and 1.3 ns at fast on the pixel clock, see the clock
report of ``make signoff``). The macros inside are clocked 1.0 to 1.3 ns
(slow) ahead of their lane's registers by design.

Antenna protection
------------------

Every input port of the block has an antenna diode on its net beside the pin,
so the wire that you route to an input pin can be of any length. The outputs
have none. A long top-level wire from a ``fused_*``, ``ring_out`` or
``scan_out`` pin to a gate of yours puts the charge on your gate, not on the
block, so protect those gates in your own routing with a diode or a layer
jump near the gate.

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
