Held fused pixel, development build
===================================

This record covers the first build of release 1.2 on both 1.1 revisions,
named m12-dev here. It ran the flow scripts of commit 0ee7714 on copies of
the 1.1 final databases of the release 1.1 build (commit aa88c03), with 4
routing threads, stage by stage outside make. Every figure below comes from
that build.

.. image:: metal_12.png
   :width: 600

The picture shows the base's change over 500 x 511 um: the twelve output
registers in blue at the centre, the used spare cells in red, and the wires
of the changed nets on Metal2 (green), Metal3 (orange) and Metal4 (purple).
The orange runs that leave to the east are the Q nets on their way to the
pin drivers near x 5200 um.

Change
------

Both revisions take the same slots. The metal stage found all 124 groups
free, searched the 18 within 700 um of the registers, and ruled out the
forms whose pins lie under held wires. On the base these were the MUX2 outputs of ``spare_1_17``, ``spare_1_19``, ``spare_1_21``,
``spare_2_17`` and ``spare_3_18``, the select buffers of six groups and the
NAND forms of ``spare_1_17`` and ``spare_1_21``. It then gave the bits to
seven groups, with 37 spares in all:

.. code-block:: text

   spare_1_18_a21oi spare_1_18_buf spare_1_18_inv spare_1_18_mux2 spare_1_18_nand2_a
   spare_1_18_nand2_b spare_1_19_a21oi spare_1_19_buf spare_1_19_inv spare_1_19_nand2_a
   spare_1_19_nand2_b spare_1_20_buf spare_1_20_mux2 spare_2_18_a21oi spare_2_18_buf
   spare_2_18_inv spare_2_18_mux2 spare_2_18_nand2_a spare_2_18_nand2_b spare_2_19_a21oi
   spare_2_19_buf spare_2_19_inv spare_2_19_mux2 spare_2_19_nand2_a spare_2_19_nand2_b
   spare_2_20_a21oi spare_2_20_buf spare_2_20_inv spare_2_20_mux2 spare_2_20_nand2_a
   spare_2_20_nand2_b spare_3_19_a21oi spare_3_19_buf spare_3_19_inv spare_3_19_mux2
   spare_3_19_nand2_a spare_3_19_nand2_b

76 nets changed on each revision: 12 old D nets, 12 Q nets, 12 new D nets,
12 nets inside the NAND forms, the select net, 7 select tree nets, 6 inverted
selects and 14 tie nets. No cell was added, removed, resized or moved.

Routing
-------

The first pass routed all 76 nets on Metal2 to Metal4 with every other net
held, and left six nets that break the antenna rules with long Metal3 or
Metal4 runs that reach a gate before the route joins the driver. The lift
pass routed those six again on Metal2 and Metal3 alone.

.. code-block:: text

   metal: held 114835 nets, 1543958 shapes (15 s)
   metal: routed 76 nets on Metal2 to Metal4, 0 violations (235 s)
   metal: 6 nets break the antenna rules: eco_fused_pixel9_next net21356 net21359 net21360 net21364 net21365 (235 s)
   metal: held 64 nets, 1280 shapes (6 s)
   metal: routed 6 nets on Metal2 to Metal3, 0 violations (68 s)
   metal: 0 nets break the antenna rules:  (68 s)
   metal: spliced 76 routed nets into .../17_metal_route.def (74 s)

On the interface ECO revision the lifted nets were ``eco_fused_pixel9_next``
and the Q nets ``net21356``, ``net21360``, ``net21363``, ``net21364`` and
``net21365``. Two earlier attempts are not kept: jumper insertion
(``repair_antennas -jumper_only``) on the global routes found no violation
to fix, since the breaking runs appear only in the detailed wires, and a
lift to Metal2 to Metal5 left a long Metal3 or Metal4 run on one Q net of
the ECO revision.

The metal stages repeat the wire holding and DEF splice of
``flow/eco_route.py``, the DEF reading of ``flow/eco_load.tcl`` and the PNG
writer of ``flow/image.tcl`` instead of sharing them, because a change to
those 1.1 scripts would change the inputs of the 1.1 stages, which must build
as they were taped out.

Timing at the changed endpoints
-------------------------------

Setup slack at slow and hold slack at fast in ns, before (1.1) and after
(1.2) the change, from ``reports/<stage>_start.endpoints.rpt`` and
``reports/<stage>.endpoints.rpt``. The output ports' budgets are 4.0 ns on
the base and 5.0 ns on the ECO.

====================== ============== ============== ============== ============== ============== ============== ============== ==============
endpoint               base setup 1.1 base setup 1.2 base hold 1.1  base hold 1.2  ECO setup 1.1  ECO setup 1.2  ECO hold 1.1   ECO hold 1.2
====================== ============== ============== ============== ============== ============== ============== ============== ==============
``fused_pixel[0]/D``   8.243          7.287          0.260          0.527          8.243          7.282          0.268          0.533
``fused_pixel[1]/D``   8.251          7.361          0.288          0.421          8.250          7.358          0.288          0.423
``fused_pixel[2]/D``   7.980          7.321          0.240          0.436          7.979          7.316          0.241          0.433
``fused_pixel[3]/D``   7.955          7.462          0.254          0.363          7.954          7.471          0.259          0.364
``fused_pixel[4]/D``   7.961          7.091          0.279          0.448          7.961          7.067          0.283          0.456
``fused_pixel[5]/D``   7.949          7.500          0.271          0.346          7.949          7.499          0.270          0.342
``fused_pixel[6]/D``   7.961          7.285          0.270          0.480          7.960          7.292          0.275          0.482
``fused_pixel[7]/D``   7.980          7.227          0.254          0.422          7.980          7.233          0.253          0.419
``fused_pixel[8]/D``   7.947          7.433          0.295          0.374          7.946          7.429          0.295          0.373
``fused_pixel[9]/D``   7.965          7.248          0.272          0.459          7.965          7.288          0.271          0.429
``fused_pixel[10]/D``  8.250          7.195          0.288          0.456          8.250          7.196          0.287          0.455
``fused_pixel[11]/D``  7.967          7.092          0.292          0.418          7.967          7.122          0.291          0.417
``fused_valid``        4.526          4.546          0.352          0.340          1.816          1.833          0.997          0.989
``fused_frame``        4.402          4.423          0.326          0.315          1.305          1.318          1.121          1.115
``fused_line``         4.047          4.067          0.408          0.396          1.399          1.411          1.114          1.108
``fused_pixel[0]``     4.563          4.187          0.353          0.441          1.733          1.612          1.010          1.033
``fused_pixel[1]``     4.187          4.204          0.456          0.447          1.635          1.609          1.034          1.039
``fused_pixel[2]``     4.431          4.348          0.396          0.409          1.963          1.702          0.929          0.994
``fused_pixel[3]``     4.462          4.233          0.367          0.419          1.788          1.659          0.994          1.021
``fused_pixel[4]``     4.521          4.461          0.349          0.358          1.865          1.894          0.964          0.949
``fused_pixel[5]``     4.417          4.220          0.378          0.436          1.572          1.556          1.055          1.055
``fused_pixel[6]``     4.453          4.395          0.373          0.389          1.577          1.713          1.059          1.019
``fused_pixel[7]``     4.462          4.309          0.367          0.400          1.909          1.762          0.942          0.976
``fused_pixel[8]``     4.095          4.095          0.466          0.465          1.522          1.520          1.051          1.051
``fused_pixel[9]``     4.267          4.101          0.420          0.454          1.544          1.487          1.079          1.084
``fused_pixel[10]``    4.015          3.805          0.488          0.536          1.053          0.900          1.230          1.257
``fused_pixel[11]``    4.083          4.045          0.469          0.473          1.507          1.472          1.072          1.076
====================== ============== ============== ============== ============== ============== ============== ============== ==============

The D paths lose 0.45 to 1.06 ns to the added wire and keep over 7 ns. Hold
at the D pins rises, because the loop passes one or two gates and the wire.
The worst port, ``fused_pixel[10]`` of the ECO revision, loses 0.15 ns to
its rerouted Q net and keeps 0.900 ns. No slew, capacitance or fanout
violator is reported on either revision.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base
     - 1.2 base
     - 1.1 ECO
     - 1.2 ECO
   * - setup WNS at slow
     - 0.197 ns
     - 0.194 ns
     - 0.193 ns
     - 0.190 ns
   * - hold WNS at fast
     - 0.085 ns
     - 0.085 ns
     - 0.078 ns
     - 0.078 ns
   * - worst fused port at slow
     - 4.015 ns
     - 3.805 ns
     - 1.053 ns
     - 0.900 ns

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - ``check_metal_spares.tcl``
     - PASS 37 used and 831 unused spares in 124 groups
     - PASS, the same
   * - ``check_held_wires.tcl``
     - PASS 114891 unchanged nets, nets_rerouted=76
     - PASS 115017 unchanged nets, nets_rerouted=76
   * - ``check_clock_wires.tcl``
     - pass 3674 clock nets, 107299 identical shapes
     - pass, the same
   * - ``compare_pins.tcl`` against the start
     - PASS 76 ports, the same die and core
     - PASS, the same
   * - ``check_floorplan.tcl``
     - pass
     - pass

The first run of the spares check failed on every AOI21 used as a NAND,
because it required a used spare to leave its tie net. The rule now lets a
used spare keep an input on its own group's tie net as a constant, as long
as one input is on a signal net.

Bench patch
-----------

``eco/bench.patch`` changes 23 lines of the testbench (20 added, 3 removed):
it stores each beat's expected pixel, clears it when ``rst_n`` is low, and
compares ``fused_pixel`` with it in every cycle without a beat, where the
locked testbench compares it with 0. The patched testbench passes all twelve
runs on the patched RTL, and fails them all on the 1.1 RTL and on a hold
select taken from ``fused_valid``. The four new runs (``held_gaps``,
``held_reset``, ``held_lanes``, ``held_ring``) run as an extra bench.

Repeat through make
-------------------

``make build/.../17_metal.gds`` and ``make build/.../18_eco_metal.gds`` on
fresh copies of the 1.1 databases, 4 threads, repeated both changes through
the Makefile's rules in 866 s and 818 s. The digest checks passed
(``base_layers: PASS 421751 instances`` on the base), and the changed nets,
the used spares, the six lifted nets, the timing summaries and the port
summaries equal those of m12-dev. ``make check-17_metal`` and ``make
check-18_eco_metal`` on m12-dev passed, scan return included, and ``make
check-views-metal`` wrote the hand-off views of both metal revisions and
found no failure in them against their databases and static timing at the
three corners (598 s on 2 threads).

Sign-off of the development build
---------------------------------

``signoff run signoff/slice_compositor_metal.toml -j 4`` on m12-dev, from a
worktree of the project whose build folder held the m12-dev databases,
ended with ``SIGNOFF FAIL slice_compositor_metal (not signed off): 30
passed; failed: record; not applicable: lock, rebuilt, levels``. Every
check of the design passed. ``record`` fails because ``runs/signoff.csv``
has no row for the new configuration before a ``--record`` run, and
``lock`` had nothing to compare in that worktree.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76
            setup_slack_ns=0.194 hold_slack_ns=0.085 power_mw=123.11 ir_drop_pct=0.161

The fault ``select_on_fused_valid`` (the held pixel loaded on ``fused_valid``)
failed the bench, as it must.

``signoff run signoff/slice_compositor_eco_metal.toml -j 3`` on the same
build ended the same way: ``SIGNOFF FAIL slice_compositor_eco_metal (not
signed off): 30 passed; failed: record; not applicable: lock, rebuilt,
levels``, with ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=76 setup_slack_ns=0.190 hold_slack_ns=0.078
power_mw=123.25``. Its first attempt had been stopped by the memory killer
after 789 s, when a second set of sign-offs was started by mistake beside it.

The project's own checks passed on both revisions: the four-state reset
check, the scan shift through all nine chains, the clock report, and the
scan return test (``scan_return: PASS``), which fails on the 1.1 base
netlist with ``scan_return: FAIL step 3: 64 wrong``. ``make metal-faults``
passed: the digest, spares, held-wire and scan return checks each failed on
their planted input.

Open
----

* The 1.2 release run of commit b9ed551 (``runs/release.rst``) repeated this
  build file for file and signed off both metal revisions; this record's
  development sign-offs stand as they were.
* The extra DRC rules have not run on the 1.2 layouts.
* The extra DRC rules on the 1.1 interface ECO layout have not finished
  (``runs/extra_drc.rst``).
