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
