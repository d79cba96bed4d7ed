Timing models without a clock driver
====================================

The functional constraints give every input a ``sg13g2_buf_2`` driving cell,
``clk`` and ``ring_clk`` included. Up to commit 8f17c36, ``flow/views.tcl``
wrote each timing model from those constraints, so every arc related to
``clk`` held the delay of that buffer driving the clock port net. The top
level adds its own clock arrival at the pin, so each clock-to-output read
late and each ``pix_*`` setup early. The view check timed the netlist with
the same driving cell and could not see it.

Cause
-----

The ``clk`` port net of the base layout carries 0.1436 pF at slow (0.1101 pF
of wire, the two root buffers and the input diode). Driven by
``sg13g2_buf_2``, it takes 0.307 ns and leaves a 0.460 ns slew, which slows
the first root buffer too (0.256 ns against about 0.11 ns for the next
ones)::

         Cap      Slew     Delay      Time   Description
                          0.0000    0.0000   clock clk (rise edge)
      0.1436    0.4602    0.3070    0.3070 ^ clk (in)
      0.0525    0.0619    0.2558    0.5628 ^ delaybuf_169_clk/X (sg13g2_buf_16)
      0.0294    0.0341    0.1275    0.6903 ^ delaybuf_170_clk/X (sg13g2_buf_16)

From an undriven pin the same arcs are 481 ps shorter at slow and 154 ps at
fast, on every revision.

Fix
---

``flow/view_constraints.tcl`` reads a mode's constraints with
``set_driving_cell`` kept off the clock sources. ``flow/views.tcl`` writes
each corner's model from them in a session of its own (``VIEW_MODE=model``),
and writes the func and shift constraints, the copies, the abstract and the
pin order in sessions that read the constraints as sign-off reads them. The
view check times the netlist with the clock ports undriven in the same way.
The sign-off constraints and the layouts are unchanged, and the new
constraint files, abstracts and pin order files equal the old ones byte for
byte on all four revisions.

Runs
----

The layouts were rebuilt in this checkout from an empty build folder by
``make -j2 metal`` on 8 threads at commit 8f17c36, whose stage inputs equal
those of release 1.2 (b9ed551). Both digest checks passed (421,751 and
421,835 instances), and the metal stages' timing summaries equal the
release's (``17_metal`` setup 0.194 ns, hold 0.085 ns). The old views were
written from those databases with ``flow/views.tcl`` of 8f17c36, and the new
ones with ``make views views-metal`` at commit 5563087.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - new check on the old views, slow and fast, all four revisions
     - fail, 96 of 96 arcs off by up to 481.19 ps (slow) and 154.04 ps
       (fast)
   * - ``make check-views``, base and interface ECO
     - pass, largest difference 0.05 ps
   * - ``make check-views-metal``, both metal revisions
     - pass, largest difference 0.05 ps
   * - ``make check-views-fault``
     - pass: the check failed on each planted fault, and on the slow model
       written with the clock driver in 96 of 96 arcs, by 481.19 ps, as on
       the old views

A line of the failing check on the old base views::

    check: FAIL fused_valid clock-to-output rise: Liberty 4.3648 ns, timing 3.8836 ns
    check: 48 ports at slow, largest difference 481.19 ps against 2.0 ps

Before and after
----------------

Liberty values, in ns. The clock-to-output is read at the pin's own
capacitance. The setup is the largest of the ``pix_*`` inputs, always
``pix_slice0[2]`` falling. The largest clock-to-output is always
``fused_pixel[10]`` rising.

.. list-table::
   :header-rows: 1

   * - revision
     - largest ``fused_*`` clock-to-output, slow
     - largest, fast
     - smallest, fast
     - largest ``pix_*`` setup, slow
     - largest, fast
   * - 1.1 base
     - 4.851 -> 4.370
     - 2.005 -> 1.851
     - 1.796 -> 1.642 (``fused_frame``)
     - -1.342 -> -0.861
     - -0.693 -> -0.539
   * - 1.1 interface ECO
     - 6.727 -> 6.246
     - 2.780 -> 2.626
     - 2.436 -> 2.282 (``fused_pixel[2]``)
     - -1.364 -> -0.883
     - -0.702 -> -0.548
   * - 1.2 base
     - 5.047 -> 4.566
     - 2.068 -> 1.914
     - 1.785 -> 1.631 (``fused_frame``)
     - -1.342 -> -0.861
     - -0.693 -> -0.539
   * - 1.2 interface ECO
     - 6.871 -> 6.390
     - 2.818 -> 2.664
     - 2.458 -> 2.304 (``fused_pixel[4]``)
     - -1.364 -> -0.883
     - -0.702 -> -0.548

A top level closed on the old fast models read every ``fused_*`` hold 154
ps better than it is, and every ``pix_*`` setup 481 ps easier at slow.

Not checked
-----------

The models assume a sharp edge at the clock pins. A slow clock edge from the
top level changes the first root buffer's delay, and the models do not show
it. Hold arcs, the ring, reset and scan arcs, and the shift mode have no
Liberty check, as before. The old views were not checked at the typical
corner.
