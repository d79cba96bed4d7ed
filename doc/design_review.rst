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

Release 1.1 review
------------------

The plan of release 1.1 (the shared arithmetic and the latency of every unit
in the specification) was reviewed before the RTL changed, by one reviewer
with only the requirements and that plan, who worked concrete cases. Rows 17
to 20 restate the four cases found when the area plan itself was drawn up, and
rows 21 to 27 are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 17
     - Sharing the fusion's three weight products makes the third one cycle
       late, so L becomes 51. Bit-exact pixels, 2 cycles a pixel and equal
       smallest and largest latency would all still pass.
     - serious
     - L stays exactly 50. Every unit keeps the cycles of its inputs and
       outputs, and the latency table lists every unit's cycles.
     - The locked bench fails every pixel whose latency is not 50, on all
       twelve runs. The latency table sums to 50.
   * - 18
     - A two-cycle divider gated by its stage's valid bit loses its second
       cycle, since valid is high for one cycle a beat. Scan shift hides it.
     - moderate
     - A shared unit runs a fixed two-cycle sequence from its arrival bit, and
       its gate is enabled by the arrival bit and that bit one cycle later.
     - Bench ``test=cadence``, ``test=uneven`` (2-, 3- and 4-cycle and uneven
       beats) and ``test=lanes``. Gate-level simulation of sign-off.
   * - 19
     - Removing the airlight register beside the recovery divider as a plain
       delay lets the next frame's first beat switch A before the old frame's
       last pixels use it.
     - moderate
     - Frame constants are taken where they are used, by the frame's first
       beat at that cycle.
     - Extra bench ``test=constants``: back-to-back frames at the 2-cycle
       blanking, each under a new airlight, t0, w_min and lane enables. It
       fails when A, t0, w_min or the fusion's lane enables are taken at an
       earlier cycle. ``test=blanking`` catches the A case too.
   * - 20
     - The plan's flip-flop table summed to about 12,400 of 14,203, so the
       ranking of measures could not be made from it.
     - minor
     - The table lists every group and sums to 14,203.
     - ``runs/area_breakdown.rst``.
   * - 21
     - The estimates reach about 77,000 cells, not 74,000, and leave out the
       half-product registers and multiplexers.
     - serious
     - Each measure is measured on the whole block with ``make synth``, and
       further measures are chosen from the measured figures.
     - ``runs/area_recovery.rst``.
   * - 22
     - The new frame's first beat can arrive 2 cycles after the old frame's
       last flush beat, so a unit is never free of the old frame when a
       constant changes.
     - serious
     - The plan no longer relies on a quiet unit. A constant read at a cycle is
       taken by the frame's first beat at that cycle or later.
     - As row 19.
   * - 23
     - With all lanes disabled no lane bit is set, so a fusion gated by lane
       bits would send no beats.
     - serious
     - The fusion's marks come from its tag pipeline, which every issued beat
       sets. Lane bits are set by flush beats too.
     - Bench ``test=lanes``: all lanes disabled, W x H zero beats with their
       flags.
   * - 24
     - A second cycle can read a register that the next beat overwrites at the
       end of the first, such as the divider's last stage.
     - serious
     - An operand that can change before the second cycle is captured in the
       first: the coefficient quotient, the intensity sum beside it, and R.
     - Every bench run at 2-cycle beats for the quotient and the intensity
       sum. The capture of R is not reached by the bench, because R changes
       30 cycles after a frame's first beat, when only beats whose results
       are never used are in stage A.
   * - 25
     - Flush lines are paced from the shortest line period. A last line at a
       slower beat interval, or a line period above the 65,535-cycle
       saturation, would let flush beats collide.
     - serious in the specification and the model, not in the RTL
     - The input stage already starts each flush line at the later of the
       previous line's start plus Tl and the last issued beat plus Tf, so
       it never collides. The specification and the model now state that
       rule. The model had refused the first input as ambiguous.
     - Extra bench ``test=probe_lastline`` (8 x 8, last line at 4-cycle
       beats) and ``test=probe_longline`` (1024 x 8 at 64-cycle beats),
       both at latency 50.
   * - 26
     - Saturation and the odd quotient width were not stated for the radix-2
       form.
     - moderate
     - Saturation is decided before the steps by comparing the dividend
       shifted right by Q with the divisor, for every Q.
     - Bench ``test=extremes`` and ``test=faults``.
   * - 27
     - The plan gave no cycle for the second half of a split product.
     - minor
     - A split product uses the two registers that release 1.0 had, first
       half where both were, second half where they were summed.
     - The shared arithmetic table and the latency table.
