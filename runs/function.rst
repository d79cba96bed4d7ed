Testbench and mutants
=====================

The testbench runs through ``signoff run --only lock,design,bench,mutants``
(``make function``) on every landing. This record covers the runs that changed
the RTL or the bench.

Fill beat one cycle late
------------------------

After the specification settled the fill timing, the ``faults`` run failed on
the frames whose first beat carries both ``pix_frame`` and ``pix_line``::

    fail run/test=faults: BENCH FAIL ...
    figures: bench_pipeline_cycles=50 bench_cycles_per_pixel=2

All 96 pixels of both frames (one after a clean frame, one after a pixel
reset) left at latency 51 instead of 50, with correct values. The input stage
issued the first fill beat one cycle after the flag, where the specification
puts it in the flag's own cycle. The input stage now issues that fill beat in
the cycle in which it accepts the flag.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=faults``
     - fail, latency 51 on two frames
     - pass, latency 50
   * - other eleven runs
     - pass
     - pass

Mutant survivors
----------------

The first mutant run passed its bars with three survivors::

    note: survivor 18 (all): rtl/shared_divider.sv:118: 'own[2] ? overflow_out[s] : overflow_out[s-1]' stuck at 0
    note: survivor 95 (control): rtl/synchronizer.sv:13: u_pixel_sync_reset.first_stage stuck at 1
    note: survivor 99 (control): rtl/slice_lane.sv:51: u_lane2.first_pipe is never reset

Three directed cases were added, each from the specification.

.. list-table::
   :header-rows: 1

   * - survivor
     - case added
     - outcome
   * - 95, pixel-side reset synchronizer out of reset
     - ``rst_n`` low for 400 cycles with an update during it and a second
       update 7 ring edges later, which must be refused
     - caught
   * - 99, frame-start pipe bit without reset
     - 8-cycle pixel resets at 1, 2, 3, 6, 11, 20, 32 and 46 cycles after a
       frame's first beat, then a clean frame that must use the fixed
       airlight
     - survives
   * - 18, divider overflow select
     - quotients just below and above 32767 and 65534 and above 100000, both
       signs and both column parities, at 2-, 3- and 3/2-cycle beats
     - survives

The last run, on a clean clone with ``make ci``, gave::

    PASS  bench        16 of 16 items passed, 12 s
    PASS  mutants      2 of 2 items passed, 140 s

Survivors 18 and 99 still need a test that catches them.

Divide latency two cycles short
-------------------------------

A one-line fault in ``divider_latency`` of ``rtl/compositor_pkg.sv``,
``(quotient_width + 1) / 2 - 1`` in place of ``+ 1``, passed every run. It
shortens the fusion's zero-divisor delay from 7 to 5 stages, so each output
pixel is cleared or kept by the flag of the beat 2 cycles after it. The
weights are at least 1, so a divisor is 0 only in a frame with no lane
enabled, and the enables change at a frame's first beat. The fault shows
only at the last pixel of a frame whose next frame starts 2 cycles after its
last flush beat and differs in having a lane enabled. No run held such an
edge.

The new extra run ``lane_edges`` holds three edges each way. The fault is
kept in ``tests/cases/short_divide_delay.patch``. A copy of commit a9a4f3e
with the new generator and cases and the patch applied gave:

.. list-table::
   :header-rows: 1

   * - configuration
     - twelve runs of ``design.json``
     - other extra runs
     - ``lane_edges``
   * - ``slice_compositor``
     - pass (``--only bench``, 16 of 16 items)
     - pass: ``constants``, ``probe_lastline``, ``probe_longline``
     - fail, 6 pixels wrong
   * - ``slice_compositor_metal``
     - pass (``--only bench``, 16 of 16 items)
     - pass: the three above and the four held runs
     - fail, first at the same pixel, then the held pixel

The six wrong pixels of the base run, from its coverage log::

    BENCH MISMATCH lane_edges: cycle 2864: frame 0 pixel (15, 15): got 0, expected 116
    BENCH MISMATCH lane_edges: cycle 3832: frame 1 pixel (15, 15): got 4095, expected 0
    BENCH MISMATCH lane_edges: cycle 5768: frame 3 pixel (15, 15): got 0, expected 3241
    BENCH MISMATCH lane_edges: cycle 6736: frame 4 pixel (15, 15): got 4095, expected 0
    BENCH MISMATCH lane_edges: cycle 7704: frame 5 pixel (15, 15): got 0, expected 113
    BENCH MISMATCH lane_edges: cycle 8672: frame 6 pixel (15, 15): got 4095, expected 0

A pixel before a frame with no lane enabled reads 0, and a pixel of such a
frame before one with a lane enabled reads 4095, the divider's result for a
zero divisor. Both coverage and mutants stop with an error on the failing
run.

``signoff``'s faults check counts a fault only when an item turns from pass
to fail. A failing extra run is an error of coverage and mutants, not a
failed item, so the fault is not a ``[[fault]]`` of the configurations, and
no landing checks again that ``lane_edges`` catches it.

On the unchanged RTL, ``make function`` and ``make function-metal`` with the
new run passed: bench 16 of 16 items, coverage 99.6% lines and 99.4%
branches, mutants 28 of 30 and 18 of 20 caught, with the same four
survivors as before.
