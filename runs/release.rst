Release 1.0 run
===============

Release 1.0 holds both revisions: the signed-off base and the interface ECO.
The release run built both from a clean clone into an empty build folder on
8 threads, ran ``signoff`` on both configurations with ``--record`` and the
project's scripts on both (``make signoff``), and then ran ``signoff run ...
--release`` on each configuration.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - wall time
   * - base, synthesis to GDS, from the empty build folder (``make gds``)
     - 934777f
     - 124 minutes (to detailed routing 77, repair stage 42, final and GDS 5)
   * - GDS again (its script changed), the ECO's four stages
     - b2db8ac
     - 10 minutes
   * - ``make signoff SIGNOFF_FLAGS=--record``: both sign-offs one after the
       other, with the project's scripts beside them
     - b2db8ac
     - 50 minutes; the ECO's sign-off in it was killed, see below
   * - ``signoff run signoff/slice_compositor_eco.toml --record``, alone
     - b2db8ac
     - 32 minutes
   * - ``signoff run signoff/slice_compositor.toml --release``
     - b2db8ac
     - 29 minutes
   * - ``signoff run signoff/slice_compositor_eco.toml --release``
     - b2db8ac
     - 25 minutes (14 cores)

Between the two commits only the GDS script's content changed among the
base's stage inputs, so ``make`` at b2db8ac redid the GDS and none of the
base's other stages. The base's final figures equal those of the earlier
signed-off build (setup 0.353 ns, hold 0.040 ns, cell area 2,110,902 um2), and
the recorded figures in ``runs/signoff.csv`` did not change for it. The build
shared the machine with ECO development for its first two hours.

A first ``make signoff`` at b2db8ac passed ``--release --record`` together,
which ``signoff`` refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``, exit 2 for both). It was
stopped, and the figures were recorded in a run of their own before the
release runs.

In the recording ``make signoff``, the base's sign-off passed and every
project script passed on both revisions. The ECO's sign-off was killed by the
kernel's out-of-memory killer (``signoff: eco exit 137``, a 11.7 GB Python
process), because the base's ``--release`` run had been started beside it on
the 48 GB machine. The ECO's recording sign-off was then run alone with the
same command (``signoff run signoff/slice_compositor_eco.toml -j 7
--record``), and the two ``--release`` runs one at a time. Two sign-off runs
of this block do not fit in memory together.

Verdicts
--------

::

    make signoff, base:   SIGNOFF PASS slice_compositor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    ECO, --record alone:  SIGNOFF PASS slice_compositor_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    base, --release:      SIGNOFF PASS slice_compositor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    ECO, --release:       SIGNOFF PASS slice_compositor_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The recorded figures of both configurations equal the rows that
``runs/signoff.csv`` already held, so the file did not change.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - interface ECO
   * - views and their check (``make views check-views``)
     - pass, Liberty within 0.19 ps of timing
     - pass, within 0.03 ps
   * - clock report (``make clock-report``, ``eco-clock-report``)
     - PASS, macro advance 1.121 to 1.254 ns at slow
     - PASS, 1.116 to 1.254 ns
   * - floorplan check (``check-final``, ``check-eco-floorplan``)
     - floorplan and scan targets met
     - met, fused pins north in the interface channel
   * - four-state reset check of the final netlist
     - PASS
     - PASS
   * - scan shift through the nine chains of the final netlist
     - PASS
     - PASS
   * - clock wires, pins and disturbance against the base
     -
     - pass: 3705 clock nets identical, 15 pins in order, 114 cells

``runs/handoff.rst`` gives the views' figures and the comparison of the two
databases, and ``runs/interface_eco.rst`` the ECO's development runs.

Not checked
-----------

``signoff`` judged lock as not applicable in the clone, because the clone
stands outside the project's workspace where the lock is kept; ``signoff
lock`` passes in the project's own checkout. The kit's extra DRC decks were
not run on either layout, as at a release above 10,000 cells.
