Flow checks
===========

This record covers the runs that shaped the floorplan check, the flow gate of
``make ci-flow`` and the power grid stage. Each check was seen to fail on a
real or a planted fault.

Flipped macro
-------------

``make check-floorplan-fault`` copies the placed database, flips the first north
macro to MX in place (``tests/cases/flip_macro.tcl``) and expects
``scripts/check_floorplan.tcl`` to fail on the copy::

    fault: flipped u_lane0.u_mem_coef0.u_macro to MX
    check: FAIL u_lane0.u_mem_coef0.u_macro is MX, north macros must be R0
    check: 1 failures

The unflipped database passes the same check. An earlier version of the fault moved the macro as it flipped it, and the check
then also reported the lost flush edge and 480 cells within its halo.

Unconnected repair buffers
--------------------------

The first gate run on a placed database stopped at the supply check::

    ci: place38079/VDD is not on VDD
    ci: place38079/VSS is not on VSS

On the placed database of the area-script run it reported 18,900 supply pins.
Timing-driven global placement adds buffers that no global connection had
reached. The global placement stage now runs ``global_connect`` after placing,
and the gate then passed.

Asynchronous inputs
-------------------

``check_setup`` lists the data pins of the two synchronizers that sample
``rst_n`` and ``ring_rst_n`` as unconstrained endpoints, although a path to
each is timed against its ``set_max_delay``::

    Warning: There are 2 unconstrained endpoints.
      u_pixel_sync_reset.first_stage$_DFF_PN0_/D
      u_ring_sync_reset.first_stage$_DFF_PN0_/D

The gate accepts such an endpoint only when a bounded path reaches it, as
sign-off does ("timed by set_max_delay alone"). Any other unconstrained
endpoint, unclocked register or loop still fails the gate.

Misspelt port
-------------

A copy of the functional constraints with ``pix_line`` misspelt was read by the
gate's ``load_constraints``, which stopped the run::

    Error: constraint matches nothing: [WARNING STA-0366] port 'pix_lines' not found.

Rails in the channels
---------------------

The first power grid left the rails of the channel rows floating::

    [WARNING PDN-0110] No via inserted between Metal1 and TopMetal1 at (1874.7800, 14.9000) ...
    [WARNING PSM-0038] Unconnected shape on net VDD at (1837.920um, 1254.740um) - (1875.840um, 1255.180um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

A channel row is 38.56 um wide and is crossed by at most one TopMetal1 strap,
often only in part. The macro stage now removes the channel rows, and the
straps are centred on the core so that the first and last reach the end rows.
Both supplies then passed ``check_power_grid``.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - floorplan check on the flipped copy
     - not written
     - fails on the orientation
   * - supply pins off their net after global placement
     - 18,900 pins (area-script run)
     - 0
   * - floating Metal1 rail segments
     - PDN-0110 at the channel rows, VDD check failed
     - none, both supplies connected
