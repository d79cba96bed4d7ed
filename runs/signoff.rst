Sign-off of the frozen design
=============================

The frozen RTL (commit abc1518, 92,577 logic cells; 92,565 by the count of
``signoff``) was built from an empty build folder to GDS with the flow of commit 67c807d on 8 threads: synthesis
to detailed routing in 65 minutes, the repair stage on the routed database
(``12_repair``, ``runs/repair.rst``) in 42, and the final stage and GDS in 6. The
repair stage ran as the Makefile's command (``flow/repair.tcl``, 8 threads) in a
folder of its own on this run's ``11_route.odb``, and its database, SPEFs,
reports and log were placed in the build folder with the stage's input stamp;
``make`` then built the final stage and GDS from them. Then
``signoff run signoff/slice_compositor.toml --record`` judged every check in
both modes at the slow, typical and fast corners (25 minutes), and
``make signoff`` ran the project's own scripts on the same database.
``runs/signoff.csv`` holds the recorded figures.

The earlier *frozen run* (flow of commit 88ec38f, final stage on the routed
database without repair) ended SIGNOFF OPEN with hold, macro load and clock
slew misses; ``runs/repair.rst`` compares the two.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - standard cells (um2)
   * - global placement
     - 0.671
     - 0.0
     - -0.610
     - 1,889,358
   * - detailed placement, after stitching
     - 0.670
     - 0.0
     - -0.632
     - 1,892,006
   * - clock tree, after repair
     - 0.284
     - 0.0
     - 0.067
     - 2,100,598
   * - global route, after repair
     - -0.070
     - -0.6
     - -0.018
     - 2,108,469
   * - detailed route, extracted, before repair
     - 0.531
     - 0.0
     - -0.027
     - 2,108,757
   * - ``12_repair``, rerouted and extracted
     - 0.353
     - 0.0
     - 0.040
     - 2,110,902
   * - ``signoff``, slow (hold: fast)
     - 0.353
     - 0.0
     - 0.040
     - 2,110,902

The flow's figures use placement, global-route or extracted parasitics with
the corners' capacitance scale from ``12_repair`` on. Global routing had no
overflow. Detailed routing and the reroute of ``12_repair`` each ended with no
router violation and no antenna miss. Utilization is 52.3% (standard cells
2,110,902 um2 and macros 3,167,354 um2 over a core of 10,095,612 um2).

Verdict of ``signoff``
----------------------

::

    SIGNOFF PASS slice_compositor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It measured 130.2 mW from the workload at typical, 5.41 m of signal wire, and
a die of 10.27 mm2 against its goal of 10.2723 mm2.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, size, coverage, mutants, goals
     - pass (99.4% lines, 99.1% branches)
   * - structure, crossings, equiv, rtl, gatesim
     - pass (rtl proves 46,257 of 47,233 compare points and rests the
       fusion divider's 976 on 20,000 random cycles)
   * - placement, macros, grid, antenna, routing, parasitics, corners
     - pass
   * - sdc, constrained, exceptions, power
     - pass
   * - slack
     - pass: setup 0.353 ns at slow; hold 0.130, 0.085 and 0.040 ns at
       slow, typical and fast, in both modes
   * - electrical
     - pass: worst macro output load 61.75 fF at slow (limit 64), worst macro
       input slew 0.516 ns (limit 0.595), every switching port buffered
   * - clocks
     - pass: slowest register clock pin 119 ps at typical (limit 150); port
       registers within 0.142 ns of the mean at slow (limit 0.5)
   * - ir
     - pass: 0.077% (0.93 mV at most) on VDD and VSS, fed at 930 and 840
       points
   * - drc, lvs
     - pass: no DRC marker from the kit's main rules and no LVS error. The
       extra rules were left out (``decks.extra_rules = false``, as at a
       release above 10,000 cells); on the first pass's layout four of the
       six extra decks ran clean

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``tests/scan/run_scan_shift.sh`` on ``13_final.v``
     - pass, all nine chains (eight of 1,719 or 1,720 cells, one of 450),
       every bit returned
   * - ``tests/fourstate/run_fourstate.sh`` on ``13_final.v``
     - pass, no output unknown 200 cycles after reset
   * - ``scripts/check_floorplan.tcl`` on ``13_final.odb``
     - pass: aspect 4.01, utilization 52.3%, macros, halos, channels, pins,
       layers, chains
   * - ``scripts/clock_report.tcl`` with the extracted parasitics
     - pass: every macro 1.122 to 1.254 ns ahead of its lane at slow (window
       1.0 to 1.3); port registers within 0.146 ns of the mean at slow and
       0.110 ns at fast
   * - ``make views``
     - LEF, pin order, SDC, netlist, SPEF and Liberty at slow, typical and
       fast, each corner in its own session

The clock report measured an insertion delay of 2.60 to 3.36 ns (mean 3.04 ns)
at slow and 1.12 to 1.45 ns (mean 1.32 ns) at fast on the 13,753 pixel-clock
registers, and 2.01 to 2.22 ns at slow on the 450 ring-clock registers.
