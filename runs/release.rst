Release 1.2 run
===============

Release 1.2 is commit b9ed551. It holds ``fused_pixel`` between beats as a
metal-only change of both 1.1 revisions (``runs/metal_12.rst``). All four
revisions were built from a clean clone of it into an empty build folder on
8 threads, with nothing else running on the machine::

    make signoff BUILD=build/flow SIGNOFF_FLAGS=--record FLOW_THREADS=8

Each configuration then ran ``signoff run ... -j 14 --release`` alone, one
after the other.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - base, synthesis to GDS, from the empty build folder
     - 98 minutes (to detailed routing 47, repair stage 47, final and GDS 5)
   * - interface ECO, four stages
     - 29 minutes
   * - ``17_metal``: digest check, change, route and lift, final, GDS
     - 10 minutes
   * - ``18_eco_metal``, the same steps
     - 10 minutes
   * - the four recording sign-offs, one after the other, ``-j 7``, with
       the project's scripts beside them
     - 27, 27, 28 and about 29 minutes
   * - ``make signoff`` in all
     - 260 minutes (15,606 s), exit 0
   * - ``signoff run signoff/slice_compositor_metal.toml -j 14 --release``
     - 23 minutes (1,365 s)
   * - ``signoff run signoff/slice_compositor_eco_metal.toml -j 14 --release``
     - 22 minutes (1,301 s)
   * - ``signoff run signoff/slice_compositor.toml -j 14 --release``
     - 19 minutes (1,131 s)
   * - ``signoff run signoff/slice_compositor_eco.toml -j 14 --release``
     - 20 minutes (1,186 s)

Every stage of the base repeated the 1.1 release build: the synthesized
netlist and the final netlist are equal byte for byte to those of the 1.1
release run, and its final timing summary is the same (setup 0.197 ns, hold
0.085 ns). The digest checks of both metal stages passed against the 1.1
release databases' base layers::

    base_layers: PASS 421751 instances (macro 12, filler 305566, spare 1116, other 115057) and their digests match eco/base_layers_13_final.txt
    base_layers: PASS 421835 instances (macro 12, filler 305524, spare 1116, other 115183) and their digests match eco/base_layers_16_eco_final.txt

The changed nets, spares used, lifted nets, endpoint reports and port
summaries of both metal stages equal those of the development build m12-dev
file for file, so the figures of ``runs/metal_12.rst`` are this run's too.

Verdicts
--------

::

    make signoff, base:       SIGNOFF PASS slice_compositor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff, ECO:        SIGNOFF PASS slice_compositor_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    make signoff, metal:      SIGNOFF PASS slice_compositor_metal: 30 passed; not applicable: lock, rebuilt, levels, record
    make signoff, ECO metal:  SIGNOFF PASS slice_compositor_eco_metal: 30 passed; not applicable: lock, rebuilt, levels, record
    make signoff:             exit 0 after 15606 s
    metal, --release:         SIGNOFF PASS slice_compositor_metal: 31 passed; not applicable: lock, rebuilt, levels
    ECO metal, --release:     SIGNOFF PASS slice_compositor_eco_metal: 31 passed; not applicable: lock, rebuilt, levels
    base, --release:          SIGNOFF PASS slice_compositor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    ECO, --release:           SIGNOFF PASS slice_compositor_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The recorded figures of the base and the interface ECO equal the rows that
``runs/signoff.csv`` held, so their rows did not change. The file takes the
rows of both metal configurations from this run.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - ``17_metal``
     - ``18_eco_metal``
   * - base-layer digest against the 1.1 release databases
     - PASS, 421,751 instances
     - PASS, 421,835 instances
   * - spares cell by cell (``check_metal_spares.tcl``)
     - PASS, 37 used and 831 unused spares in 124 groups
     - PASS, the same
   * - held wires (``check_held_wires.tcl``)
     - PASS, 114,891 unchanged nets, ``nets_rerouted=76``
     - PASS, 115,017 unchanged nets, ``nets_rerouted=76``
   * - clock wires, pins and die against the start
     - clock wires unchanged; PASS 76 ports, the same die and core
     - the same
   * - four-state reset, scan shift, scan return of the final netlist
     - PASS, PASS, PASS (pixels 905 and 6fa held 32 cycles)
     - PASS, PASS, PASS
   * - hand-off views and their check
     - written; 48 ports within 0.05 ps of timing at three corners
     - written; within 0.03 ps
   * - planted faults (``make metal-faults``)
     - the digest, spares, held wire and scan return checks each failed on
       their fault
     -

The 1.1 revisions' scripts passed as at 1.1: views and their check, clock
reports (macro advance 1.073 to 1.261 ns at slow), floorplan, four-state,
scan shift, spares, the ECO's clock wires and pins, and pins against release
1.0.

The change
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``17_metal`` (base)
     - ``18_eco_metal`` (interface ECO)
   * - cells added, removed, resized or moved
     - 0 (``signoff`` frozen and goals)
     - 0
   * - spares used
     - 37 in 7 groups: ``spare_1_18``, ``1_19``, ``1_20``, ``2_18``,
       ``2_19``, ``2_20``, ``3_19``
     - the same 37
   * - nets rerouted
     - the 76 changed nets, 6 of them lifted to Metal2 and Metal3
     - the 76 changed nets, 6 lifted
   * - worst ``fused_pixel`` D pin, setup at slow, 1.1 to 1.2
     - 7.947 to 7.091 ns
     - 7.946 to 7.067 ns
   * - worst ``fused_pixel`` D pin, hold at fast, 1.1 to 1.2
     - 0.240 to 0.346 ns
     - 0.241 to 0.342 ns
   * - worst ``fused_*`` port at slow, 1.1 to 1.2
     - 4.015 to 3.805 ns (``fused_pixel[10]``)
     - 1.053 to 0.900 ns (``fused_pixel[10]``)
   * - setup and hold WNS (``signoff`` slack)
     - 0.194 ns, 85 ps
     - 0.190 ns, 78 ps
   * - power, typical corner, workload (``signoff`` power)
     - 123.11 mW
     - 123.25 mW

Not checked
-----------

``signoff`` judged lock as not applicable in the clone, because the clone
stands outside the project's workspace where the lock is kept; ``signoff
lock`` passes in the project's own checkout. The kit's extra DRC rules do not
run in a sign-off of over 10,000 cells; ``runs/extra_drc.rst`` records their
runs of their own.


Release 1.1 run
===============

Release 1.1 is commit aa88c03. Both revisions were built from a clean clone
of it into an empty build folder on 8 threads, with ``make signoff
SIGNOFF_FLAGS=--record``, and then each configuration ran ``signoff run ...
--release`` alone. Later commits change only documents, records and a
Makefile comment. The
clone's tag ``release-1.1`` is not kept by every clone, so this page names
the commit.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - base, synthesis to GDS, from the empty build folder
     - 100 minutes (to detailed routing 61, repair stage 34, final and GDS 5)
   * - interface ECO, four stages
     - 31 minutes, of which routing 25, beside the extra DRC decks
   * - the project's scripts in ``make signoff``: views and their check,
       clock reports, floorplan, four-state and scan shift checks of both
       revisions, the ECO's checks against the base, spares, pins against
       release 1.0
     - all passed; ``make signoff`` ended at 03:51, 171 minutes after its start
   * - ``signoff run signoff/slice_compositor.toml -j 10 --record``, alone
     - 21 minutes
   * - ``signoff run signoff/slice_compositor_eco.toml -j 10 --record``, alone
     - 23 minutes
   * - ``signoff run signoff/slice_compositor.toml -j 10 --release``
     - 24 minutes
   * - ``signoff run signoff/slice_compositor_eco.toml -j 10 --release``
     - 22 minutes

The two sign-offs inside ``make signoff`` were stopped by the kernel's
out-of-memory killer (``signoff: base exit 137``, ``signoff: eco exit
137``), so ``make signoff`` ended with exit 2. The kit's extra DRC rules were
running beside them on both final layouts, and their KLayout decks took 3.6
to 6.9 GB each. Up to the kill the base's sign-off had passed 15 checks and
the ECO's 19, slack and electrical among them. The decks were stopped, and
the sign-offs ran again alone with the same commands and ``--record``. Two
sign-off runs, or a sign-off and the extra decks, do not fit in 48 GB
together.

Verdicts
--------

``runs/signoff.csv`` now holds the figures recorded by the two ``--record``
runs; release 1.0's are in the section below and in that file at commit
6a23929.

::

    base, --record alone:  SIGNOFF PASS slice_compositor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    ECO, --record alone:   SIGNOFF PASS slice_compositor_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    base, --release:       SIGNOFF PASS slice_compositor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    ECO, --release:        SIGNOFF PASS slice_compositor_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 base
     - 1.1 base
     - 1.1 ECO
   * - synthesized logic cells (flow count, buffers and ties aside)
     - 92,577
     - 83,516
     - the same
   * - placed standard-cell area
     - 2.111 mm2
     - 1.992 mm2
     - 1.995 mm2
   * - power, typical corner, workload
     - 130.2 mW
     - 123.12 mW
     - 123.33 mW
   * - clock power
     - not recorded
     - 39.7 mW
     - 39.8 mW
   * - setup WNS, slow
     - 0.353 ns
     - 0.197 ns
     - 0.193 ns
   * - hold WNS, fast
     - 0.040 ns
     - 0.085 ns
     - 0.078 ns
   * - worst SRAM output load, slow
     - 61.75 fF
     - 49.09 fF
     - 49.09 fF
   * - static drop
     - 0.077%
     - 0.161%
     - 0.161%

The static drop rose because 1.1's worst node sits in a cluster of clock-tree
``sg13g2_buf_16`` buffers at x 2214 um, y 1217 um (``clkbuf_7_44_0_clk_regs``,
``delaybuf_162_clk``, 1.94 mV), which the 1.1 clock tree placed side by side.
The 1.0 run's per-node voltages were not kept, so that cause is read from the
1.1 run alone.

Extra DRC rules
---------------

The kit's extra rules ran through ``signoff --only drc`` from copies of both
configurations without ``extra_rules = false``, as ``make extra-drc`` makes
them, started when each GDS was written. Neither run reached its end:

.. list-table::
   :header-rows: 1

   * - layout
     - deck
     - result
   * - base
     - LU.a (latch-up, 1 rule)
     - no marker, 769 s
   * - base
     - LU.d (1 rule)
     - no marker, 1,476 s
   * - base
     - LU.d1, LU.c and LU.c1, the 179 well and front-end rules, the 88
       metal rules
     - stopped unfinished after 34, 47, 47 and 22 minutes
   * - interface ECO, first start
     - all six
     - stopped unfinished after 21 minutes
   * - interface ECO, third start
     - LU.a
     - no marker, 758 s
   * - interface ECO, third start
     - LU.d
     - no marker, 1,480 s
   * - interface ECO, third start
     - LU.d1
     - no marker, 1,591 s
   * - interface ECO, third start
     - the 88 metal rules
     - no marker, 866 s
   * - interface ECO, third start
     - LU.c and LU.c1, the 179 well and front-end rules
     - stopped unfinished after 63 minutes, before the landing

The first starts were stopped at 03:40 when the memory ran out (see above).
A second start beside the recording sign-offs, on 2 and 1 cores, ran all the
extra rules as one deck and was stopped after 14 minutes for the same
reason, with nothing finished. The third start, on the ECO's layout only,
ran on 4 cores beside the release runs with its processes first in line for
the out-of-memory killer (``oom_score_adj`` 1000). The extra rules are
unchecked on both layouts. On the ECO's layout four of the six decks ran to
the end with no marker (LU.a, LU.d, LU.d1 and the metal rules), and the
kit's main decks gave no marker there too. On the base only LU.a and LU.d
ran to the end, with no marker.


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
