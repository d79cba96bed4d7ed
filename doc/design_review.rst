Design review
=============

The plan of the slice compositor was reviewed before design work by reviewers
who had only the requirements and the plan, and a second set of cases was
found later by reading the plan. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Output valid and flags rode the input beats, so the frame flag of
       input (0, 0) marked output (-6, -6) and a line flag of input
       (1023, y) marked output (1017, y-6).
     - serious
     - The input stage makes valid, frame and line from the stage C centre
       and W, H. The input flags only restart the counters.
     - Bench, every run: each output frame has exactly W x H beats, one frame
       flag at (0, 0) and a line flag at column W-1 of each row
       (every run).
   * - 2
     - Flush beats and lines ran at the two-cycle rate, so the last rows and
       columns left early and the top level's fixed offset broke.
     - serious
     - Flush beats and lines are paced at the measured beat interval and line
       period. Latency counts from beat (x+6, y+6) or its flush slot.
     - Bench ``test=cadence``: FIGURE pipeline_cycles over every pixel with
       the smallest equal to the largest, at 2- and 4-cycle beats and a line
       period above 2060 cycles.
   * - 3
     - The pixel domain loaded the ring's hold register at a frame start, so
       a second ``ring_update`` at that edge mixed two configurations.
     - serious
     - Request and acknowledge handshake into a pending copy, refused
       updates while a transfer is outstanding.
     - Bench ``test=ring``: back-to-back updates, an update at the
       frame-start edge and a refused update, checked against the model.
   * - 4
     - ``ring_rst_n`` alone cleared the request toggle and the acknowledge,
       making a false toggle.
     - serious
     - The toggles, their synchronizers, the hold register and the pending
       copy are reset only by both resets together.
     - Bench ``test=resets``, ``test=sweep_both`` and ``test=sweep_alone``:
       each reset alone in mid-handshake and in mid-frame, both together, and
       an access in the first cycle after each.
   * - 5
     - At minimum blanking the last pixels of a frame used the next frame's
       airlight.
     - moderate
     - Each unit takes the frame's parameters at the frame's first beat, and
       vertical blanking is at least 3r lines plus 64 cycles.
     - Bench ``test=blanking``: back-to-back frames at minimum blanking with
       the airlight changing.
   * - 6
     - A long frame made flush lines and real lines collide, and an early
       frame flag stopped the flush.
     - moderate
     - The flush always completes. Faulted input is dropped until the next
       frame flag, with a sticky error, and the input stage completes the
       frame with fill beats.
     - Bench ``test=faults``: a long frame, a short frame and a misplaced line
       flag, each followed by a clean frame.
   * - 7
     - A disabled lane still entered the fused sum, no enabled lane divided
       by zero, and a re-enabled lane used a stale airlight.
     - moderate
     - Weights are multiplied by the lane enable, w_min is at least 1, no
       enabled lane gives 0, and the fixed airlight serves the first frame
       after an enable.
     - Bench ``test=lanes``: each lane disabled in turn, all disabled, a flat
       frame and a lane enabled again.
   * - 8
     - At W = 1024 the flush beats addressed columns 1024 to 1029 and shifted
       words 0 to 5 twice.
     - moderate
     - A stage accesses its macros only for columns 0 to W-1.
     - Bench ``test=fullwidth``: several frames at W = 1024.
   * - 9
     - With the macro clock 0.8 ns early, hold on ``A_DIN`` and ``A_ADDR``
       failed at the slow corner.
     - moderate
     - The macro clock is 1.0 to 1.3 ns early. Remaining hold is closed on
       those pins alone.
     - Routed timing at slow and fast with the macro clock advance; not run
       yet.
   * - 10
     - A black frame gave an airlight of 0, and epsilon 0 gave 0/0.
     - minor
     - Airlight, epsilon, t0 and w_min are at least 1, and each divider's
       result for a zero divisor is stated.
     - Bench ``test=extremes``: a black frame, then a flat frame with the
       smallest epsilon.
   * - 11
     - At radius 3 the word map needs six macros a lane, which do not fit.
     - minor
     - The radius is 2.
     - First synthesis cell count, in the runs record.
   * - 12
     - The ECO route was understated as 4.5 mm.
     - minor
     - The plan states 5.5 mm, about 120 repeaters and about 1 ns of slack.
     - ECO record (``runs/interface_eco.rst``): routes of 4.2 to 4.8 mm, 114
       repeaters, ``fused_*`` setup slack at slow; ECO sign-off of release
       1.0 with its ``[frozen]`` cell counts.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 13
     - The ECO output budget was said to omit the clock insertion delay to
       the output flip-flops, about 1.7 ns, so that 5.0 ns could not close.
     - serious
     - Not a fault as stated: port budgets count from the mean clock arrival
       at the registers, so the insertion delay is common to both ends. The
       skew of the output registers to that mean still counts, and the route
       of up to 5.5 mm stays the main cost.
     - Port timing of the routed base design with the ECO budgets and of
       the ECO (``runs/interface_eco.rst``), and ``signoff`` slack and port
       skew of both revisions in release 1.0.
   * - 14
     - ``ring_rst_n`` falling while the pixel side copies the hold register,
       or just before a commit edge, left a configuration that nobody wrote.
     - serious
     - Fixed. The ring acts on ``ring_rst_n`` synchronously through a
       two-stage synchronizer, and the hold register is cleared only by both
       resets. The pixel side of the handshake acts on a synchronously
       asserted reset too.
     - Bench ``test=sweep_alone`` and ``test=sweep_both``: a ring reset in
       each cycle of a transfer.
   * - 15
     - Twelve bits could not hold b: a bright box beside a dark object gives b
       of about -15,500 p units.
     - serious
     - Fixed. a and b are 16 bits, a is limited to 32767 / 1024, and the word
       map moves the Laplacian rows to ``u_mem_int`` and ``u_mem_trn``.
     - Bench ``test=extremes``: the case above, with the model's b checked
       against its unlimited value.
   * - 16
     - Uneven beat gaps collided with flush beats paced at a constant
       interval.
     - moderate
     - Fixed. Beats may be any spacing of at least 2 cycles. Flush beats use
       the shortest interval of the line, and the next line must leave 7 of
       those intervals.
     - Bench ``test=uneven``: gaps alternating between 2 and 3 cycles.
