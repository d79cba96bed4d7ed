Slice compositor specification
==============================

The slice compositor removes fog scatter from the three range slices of a
gated night-vision camera and fuses them into one 12-bit image. Each pixel
beat carries three 10-bit intensities, one for each range slice. Each slice
runs through its own lane, which estimates the haze with a dark channel,
refines the transmission map with a guided filter and inverts the scattering.
A fusion stage then weights the three recovered slices by local contrast and
normalizes them into one pixel. The block runs on the pixel clock ``clk`` at
100 MHz in IHP SG13G2 and is configured through a serial register ring on its
own clock ``ring_clk``.

You should read this document together with the interface description, which
lists every port and every ring field with its reset value.

Data flow
---------

The filter radius r is 2, so every window is 5 x 5. The lanes are identical,
and each has three window stages followed by the recovery.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
     - window centre
   * - A
     - ``dark_channel``, ``airlight_estimator``
     - 5 x 5 minimum of I, raw transmission p, frame maximum of the dark
       channel
     - (x-2, y-2)
   * - B
     - ``box_moments``, ``coefficient_divider``
     - box sums of I, p, I*I and I*p, coefficients a and b
     - (x-4, y-4)
   * - C
     - ``coefficient_filter``, ``scatter_inverter``
     - box sums of a and b, refined transmission q, 3 x 3 Laplacian of I,
       recovered J
     - (x-6, y-6)
   * - fusion
     - ``fusion_normalizer``
     - weighted mean of the three J
     - (x-6, y-6)

Here (x, y) is the column and row of the newest input beat. The output
therefore lags the input by 3r = 6 lines and 6 pixels.

Frame geometry
~~~~~~~~~~~~~~

The active width W and height H are ring fields. Values below 8 act as 8 and
values above 1024 act as 1024. A frame has H lines of W beats. Borders are
handled by replicating the edge row or column: a window position at a column
below 0 or above W-1 takes column 0 or W-1, and the same holds for rows.

Numeric formats
~~~~~~~~~~~~~~~

All arithmetic is on integers, and every result below is exact as written.
``floor`` rounds toward minus infinity, and ``>>>`` is an arithmetic shift
right, which is the same as ``floor`` of the division.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - intensity I
     - unsigned, 10 bits
     - 0 to 1023
   * - transmission p, q and t0
     - unsigned, 1024 stands for 1.0
     - p: 0 to 1023
   * - omega
     - unsigned, 256 stands for 1.0
     - 0 to 255
   * - airlight A
     - unsigned, 10 bits, intensity units
     - 1 to 1023
   * - coefficient a
     - signed, 16 bits, 1024 stands for 1.0 (p units for each intensity unit)
     - -32767 to 32767
   * - coefficient b
     - signed, 16 bits, p units
     - -32768 to 32767
   * - epsilon
     - unsigned, 16 bits, intensity units squared
     - 1 to 65535
   * - weight w
     - unsigned, 14 bits
     - 1 to 8439
   * - recovered J and fused pixel F
     - unsigned, 12 bits
     - 0 to 4095

A ring field of 0 for epsilon, t0, w_min or the fixed airlight acts as 1.

Stage A: dark channel and raw transmission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dark channel is the minimum of I over the 5 x 5 window around (x-2, y-2).
The raw transmission is::

    p = min(1023, max(0, 1024 - ((omega * dark * R) >> 18)))

where R is the airlight reciprocal of the frame, ``R = floor(2**20 / A)``.

Airlight
~~~~~~~~

The airlight estimator takes the maximum of the dark channel over the W x H
window centres of a frame. The next frame in that lane uses this maximum,
raised to at least 1, as its airlight A. The lane instead uses the fixed
airlight from the ring (raised to at least 1) when any of these holds:

* the lane's ``use_fixed`` field is 1 for that frame
* it is the first frame that the lane processes after a pixel reset
* the lane was disabled in the previous frame

The reciprocal R is formed once per frame, by a serial divider that starts
when the frame's first beat reaches stage A. It is ready long before it is
needed, since no window centre of the first two input lines lies inside the
frame.

Stage B: box moments and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the 5 x 5 window around (x-4, y-4), with N = 25, stage B forms the box
sums SI, Sp, SII and SIp of I, p, I*I and I*p, and then::

    num = 25 * SIp - SI * Sp
    den = 25 * SII - SI * SI + 625 * epsilon
    a   = sign(num) * min(32767, floor(abs(num) * 1024 / den))
    b   = clamp((Sp * 1024 - a * SI) * 1311 >>> 25, -32768, 32767)

These are the guided filter's ``a = cov / (var + epsilon)`` and
``b = mean_p - a * mean_I`` with both the numerator and the denominator
multiplied by 625. The constant 1311 / 2**25 stands for 1 / 25600. The limit
on a keeps b within 16 bits for every mean intensity; without it a bright box
beside a dark object gives b of about -15,500 p units, far outside a 12-bit
field. den is at least 625, since 25 * SII is never less than SI * SI.

Stage C: refined transmission, contrast and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the 5 x 5 window around (x-6, y-6), stage C forms the box sums Sa and Sb
of a and b. With Ic the intensity at the centre::

    q  = (Sa * Ic + Sb * 1024) * 1311 >>> 25
    t  = clamp(q, max(t0, 1), 1024)
    d  = Ic - A
    Q  = min(4095, floor(abs(d) * 1024 / t))
    J  = clamp(A + sign(d) * Q, 0, 4095)

The local contrast is the 3 x 3 Laplacian of I around the same centre, with the
same edge replication::

    L = 8 * Ic - (sum of the eight neighbours)
    w = abs(L) + max(w_min, 1)

A is the airlight that the lane's stage A used for the same frame.

Fusion
~~~~~~

With e_k the enable of lane k for the frame::

    num = e0*w0*J0 + e1*w1*J1 + e2*w2*J2
    den = e0*w0 + e1*w1 + e2*w2
    F   = floor(num / den), or 0 when den is 0

A disabled lane therefore contributes nothing. With no lane enabled, every
output pixel is 0, and the output beats and their flags are sent as usual.

Dividers
~~~~~~~~

Every divide in a lane and in the fusion holds each operand in a stage for
two cycles and retires two quotient bits in each of them. It needs beats at
least 2 cycles apart, which the input cadence guarantees. The coefficient
divide, the widest, uses ``radix4_divider``, which takes a radix-4 step with
parallel compares against d, 2d and 3d. The recovery and fusion divides use
``shared_divider``, an unsigned non-restoring divider that takes two radix-2
steps in series, the second waiting only for the sign of the first. Two
series steps on the 30-bit divisor of the coefficient divide take about
10 ns at the slow corner, so that divide keeps the parallel compares.

Each divider's result is ``min(2**Q - 1, floor(n / d))`` for a quotient of Q
bits, and all ones for a zero divisor. No divisor above can be zero, except in the
fusion, where the output is then forced to 0.

.. list-table::
   :header-rows: 1

   * - divide
     - dividend bits
     - divisor bits
     - quotient bits
   * - coefficient a (one a lane)
     - 40
     - 30
     - 15
   * - recovery Q (one a lane)
     - 20
     - 11
     - 12
   * - fusion F
     - 28
     - 16
     - 12
   * - airlight reciprocal R (serial, once a frame)
     - 21
     - 10
     - 21

Shared arithmetic
~~~~~~~~~~~~~~~~~

Beats are at least 2 cycles apart, so a unit that does the same operation
twice for a beat can do it once in each of the beat's two cycles. The units
below work that way. Each runs a fixed two-cycle sequence that starts in the
cycle in which its beat arrives, which is the cycle in which the stage's
active bit is high. It never waits for the next beat, and the second cycle is
the cycle after the arrival, whatever the beat interval. The clock gate of a
shared register is enabled by the arrival bit, by that bit one cycle later, or
by both, so that it runs in both cycles. In a lane these bits come from the
pipeline of active bits, which every beat of an enabled lane sets, flush beats
included. In the fusion they come from the tag pipeline, which every issued
beat sets, so the output and its flags run with all lanes disabled. The bits
run on the ungated clock, and the delayed bit is reset with the others.

.. list-table::
   :header-rows: 1

   * - unit
     - shared operation
     - first cycle
     - second cycle
   * - ``dark_channel``
     - 5 x 28 bit product of the dark channel and R
     - low five bits of the dark channel, registered
     - high five bits, added to the registered half into the transmission
   * - ``coefficient_filter``
     - 21 x 6 bit product of the a sum and the centre intensity
     - low five bits of the centre intensity, registered
     - high five bits, added with the b sum into the refined sum
   * - ``coefficient_divider``
     - 15 x 8 bit product of the intensity sum and the quotient
     - high seven quotient bits, with the mean term over 256, registered
     - low eight bits, added into the centred value
   * - ``shared_divider``, recovery and fusion divides
     - radix-2 step, two a cycle
     - two quotient bits of the stage
     - the next two bits of the stage
   * - ``scatter_inverter``
     - recovery divide, in ``shared_divider`` form
     - two quotient bits of the stage
     - the next two bits of the stage
   * - ``fusion_normalizer``
     - weight products and fusion divide
     - products of lanes 0 and 1, and two quotient bits a stage
     - product of lane 2, and the next two bits

Every operand of a second cycle has the value that it had in the first. An
operand held in a register that the beat's own arrival loads keeps its value,
because the next beat arrives two cycles later at the earliest. An operand that
can change sooner is captured in the first cycle. This covers the divider
results, which are valid for one cycle only, and R, which the airlight
estimator can replace in any cycle. A frame constant (the airlight, t0, w_min
and the lane enables) is taken where it is used, in a register that the
frame's first beat loads when it reaches that cycle, so a beat of the older
frame has always passed it. The radix-2 steps of ``shared_divider`` give the
same quotient as the radix-4 steps that release 1.0 used, because a radix-4 digit is
two radix-2 quotient bits, and non-restoring steps give the same bits as
restoring ones. Saturation is decided before the steps, by
comparing the dividend shifted right by Q with the divisor, for every Q.

Every unit keeps the cycles at which it takes its inputs and delivers its
results, so the latency of each unit and of the block is unchanged. A split
product uses the cycles of the two registers that release 1.0 already had: the
first half is registered where both halves were, and the second half is added
where the halves were summed.

.. list-table::
   :header-rows: 1

   * - unit
     - lane cycles
     - cycles
   * - ``input_stage``, beat to the lanes
     - before cycle 0
     - 2
   * - ``dark_channel``, ``airlight_estimator``
     - 0 to 5
     - 6
   * - ``box_moments``
     - 6 to 10
     - 5
   * - ``coefficient_divider``, ``radix4_divider``
     - 11 to 23
     - 13
   * - ``coefficient_filter``
     - 24 to 29
     - 6
   * - ``scatter_inverter``
     - 30 to 37
     - 8
   * - ``fusion_normalizer``, products, sums, divide and output register
     - after cycle 37
     - 10
   * - total L
     -
     - 50

Input cadence and flush
-----------------------

The input stage owns the frame geometry. It counts the column and row of each
accepted beat and issues the beat to the lanes with its column and row. The
output flags come from the stage C centre (x-6, y-6) and from W and H, never
from the input flags, which only restart the counters.

.. list-table:: Output flags of a beat with stage C centre (cx, cy)
   :header-rows: 1

   * - output
     - condition
   * - ``fused_valid``
     - 0 <= cx <= W-1 and 0 <= cy <= H-1
   * - ``fused_frame``
     - valid, cx = 0 and cy = 0
   * - ``fused_line``
     - valid and cx = W-1

Every frame therefore gives exactly W x H output beats. In a cycle without an
output beat, ``fused_valid``, ``fused_frame`` and ``fused_line`` are 0. What
``fused_pixel`` shows between beats depends on the release.

.. list-table:: ``fused_pixel`` by release
   :header-rows: 1

   * - cycle
     - releases 1.0 and 1.1
     - release 1.2
   * - output beat
     - the fused pixel
     - the fused pixel
   * - cycle without a beat
     - 0
     - the pixel of the last output beat
   * - after ``rst_n``, before the first output beat
     - 0
     - 0
   * - beat with no lane enabled
     - 0
     - 0, then held

Release 1.2 holds the pixel because the display block registers
``fused_valid`` and samples ``fused_pixel`` one cycle later. Output beats are
at least two cycles apart, so the held value always covers that sampling
cycle. ``rst_n`` clears the held pixel at once. Release 1.2 is a metal-only
change of both 1.1 revisions, described in `Held fused pixel`_.

Flush beats and flush lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last six columns and rows of a frame need input beats that the sensor
never sends. The input stage makes them itself:

* After the beat at column W-1 of every line, it issues six flush beats for
  columns W to W+5. Flush beat k follows the last beat by k times Tb, where Tb
  is the shortest interval between two beats of that line.
* After line H-1, it issues six flush lines for rows H to H+5. Each flush
  line starts at the later of the previous line's start plus Tl and the
  previous line's last issued beat, flush beats included, plus Tf, so it never
  overlaps the line before. Tl is the shortest line period of the frame (the
  interval between the first beats of two consecutive lines).
  Each flush line has W + 6 beats, Tf apart, where Tf is the shortest beat
  interval of the whole frame.

Interval and period measurements saturate at 255 and 65535 cycles. Flush beats
carry no intensity: the lanes replicate the edge column or row for them, and
they never access a memory.

Cadence that the sensor must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Beats of a line are at least 2 cycles apart. The spacing may vary.
* The first beat of a line comes at least (3r + 1) x Tb = 7 Tb after the last
  beat of the line before.
* The frame flag comes at least 2 cycles after the last flush beat of the
  frame before, or it is a ``frame_error``. A new configuration takes effect
  correctly at any frame flag that keeps this rule.

Latency
~~~~~~~

The beat that completes the last window of output pixel (x, y) is input beat
(x+6, y+6), or the flush beat in its place. Output pixel (x, y) leaves a fixed
L cycles after the cycle in which that beat is on the ``pix_*`` inputs. L is at
most 60, and the interface description gives its value.
A flush beat counts at the cycle in which an input beat would have stood in
its slot. L does not depend on the cadence, the configuration or the data.

Faults in the input stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the faults below sets its sticky error bit. Beats are then dropped
until the next frame flag, and the frame in progress is completed by the input
stage itself, so every frame still leaves with W x H output beats.

.. list-table::
   :header-rows: 1

   * - fault
     - error bit
     - effect
   * - ``pix_line`` at a column other than W-1, or missing at column W-1
     - ``line_error``
     - the beat is dropped and the frame is completed
   * - ``pix_frame`` while a frame or its flush is in progress
     - ``frame_error``
     - the beat is dropped, the frame is completed, and the new frame is not
       started
   * - a beat after line H-1 and before the next frame flag
     - ``extra_error``
     - the beat is dropped, and the flush goes on
   * - a beat less than 2 cycles after the one before, or during a line's
       flush beats
     - ``cadence_error``
     - the beat is dropped and the frame is completed

To complete a frame, the input stage issues every remaining beat of the frame
as a fill beat, which carries the intensities of the last accepted beat (0 if
no beat was accepted since reset). The first fill beat goes at the later of
the last accepted beat plus Tf and the faulty beat's own cycle. The rest of the
line follows at Tf, then its six flush beats, also Tf apart. Each remaining line, and each
flush line, starts at the later of the previous line's start plus Tl and the
last issued beat plus Tf. Here Tf is the shortest interval between two real
beats of one line in the frame (2 if none was measured), and Tl is the frame's
shortest line period, or (W + 7) times Tf (saturating at 65535) if fewer than
two line starts were accepted. Flush beats already under way when a fault
arrives keep their line's Tb, and a line whose first beat is the faulty one
starts at the later of the line rule above and the faulty beat's own cycle. A beat during the flush beats of line H-1 is
an ``extra_error``.

After a fault, further beats are dropped silently until the next frame flag,
also after the frame is complete, except a frame flag that arrives before the
frame is complete, which sets ``frame_error``. A beat with several faults sets
one bit, the first that applies of ``frame_error``, ``extra_error``,
``cadence_error`` and ``line_error``. A frame flag that also carries
``pix_line`` starts the frame (it is counted and takes the configuration),
sets ``line_error`` after any clear that its configuration makes, is
dropped, and the frame is completed
from (0, 0). The first beat after reset is never an error: beats before the
first frame flag are dropped silently.

Memories
--------

Each lane owns four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, one column a
word. Each macro is addressed by the column of the stage that owns it. A word
is shifted on write, so that the newest row enters at one end and the oldest
falls off.

.. list-table::
   :header-rows: 1

   * - instance
     - owner
     - word contents
     - bits used
   * - ``u_mem_int``
     - stage A
     - I rows y-1 to y-6
     - 60
   * - ``u_mem_trn``
     - stage B
     - p rows y-3 to y-6, I row y-7
     - 50
   * - ``u_mem_coef0``
     - stage C
     - a and b, rows y-5 and y-6
     - 64
   * - ``u_mem_coef1``
     - stage C
     - a and b, rows y-7 and y-8
     - 64

Stage B takes I rows y-2 to y-6 from stage A, which reads them from
``u_mem_int`` two columns earlier and delays them. Stage C takes I rows y-5 to
y-7 for the Laplacian, from ``u_mem_int`` and ``u_mem_trn`` through column
delays, and a and b of row y-4 from stage B.

Access schedule
~~~~~~~~~~~~~~~

* A stage reads the word of column c in the cycle in which the beat for
  column c reaches it, and writes the updated word of column c-1 in the next
  cycle. Beats are at least 2 cycles apart, so a macro never sees two
  accesses in one cycle.
* A stage accesses its macros only for columns 0 to W-1, so the 10-bit
  address never wraps, and no word is shifted twice in one line. Flush beats
  take their values from the window registers.
* A stage never reads memory for its first row of a frame: the row is
  replicated upward instead. Stale contents after a reset are therefore
  harmless.
* Stored values are already replicated: for a flush row, the newest entry of
  the word is the row above.

``line_memory`` wraps each macro. It registers the address, write data and
controls, and captures ``A_DOUT`` in flip-flops with no logic between the pin
and the flip-flop. Read data is therefore in those flip-flops three cycles
after the cycle in which the read is requested. It ties ``A_BM`` high, ``A_DLY`` high and the BIST inputs low.

Configuration
-------------

The configuration ring is a 220-bit shift register on ``ring_clk``. Its
layout is given in the interface description. ``ring_shift`` moves it one bit
a cycle from ``ring_in`` toward ``ring_out``. A ``ring_update`` pulse commits
the configuration part (bits 219 to 51) to the hold register and loads the
status part (bits 50 to 0) from the last status snapshot.

Crossing to the pixel clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration crosses into the pixel domain by a request and acknowledge
handshake of toggles. The pixel side copies the hold register into a pending
register at the third ``clk`` edge after the ``ring_clk`` edge of the commit
(the fourth where the request's two-stage synchronizer resolves late) and then
toggles the acknowledge. While a request is outstanding, the hold register
does not change, and a ``ring_update`` is refused and sets
``update_refused``. The ring side sees the acknowledge at the second
``ring_clk`` edge after the copy (the third where its synchronizer resolves
late), and a ``ring_update`` from the next edge on is accepted. The
pixel domain applies the pending copy when it accepts the next frame flag,
never in the middle of a frame. Each unit takes the frame's parameters when
that frame's first beat reaches it.

The status crosses back by a second pair of toggles. Whenever no status
transfer is outstanding, the pixel side takes a snapshot of the status and
toggles its request. The ring side copies the snapshot and acknowledges.
A ``ring_update`` loads a snapshot taken no more than 8 ``ring_clk`` cycles
plus 24 ``clk`` cycles before it, while both clocks run and ``rst_n`` is
high. While ``rst_n`` is low, it loads the last snapshot from before the reset
or the cleared status. Only the four toggles pass through synchronizers; the
held words are sampled only while they are stable.

Status
~~~~~~

The status holds each lane's airlight in use (the A of its last started
frame), the count of frames accepted (16 bits, wrapping) and the sticky error
bits. A disabled lane reports the A that the airlight rules give it for the
frame. The pixel-domain errors are cleared at every accepted frame flag while
the configuration that the frame takes has ``clear_errors`` set.
``update_refused`` is cleared when a ``ring_update`` with ``clear_errors`` set
in the ring is accepted, and by a ring reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - 8 ``clk`` cycles, with ``clk`` running
     - the pipeline, the input stage, the active configuration, status and
       errors of the pixel domain
     - the pending copy, the handshake toggles and their synchronizers
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - the ring register (to its defaults), ``update_refused`` and the ring's
       status copy
     - the hold register, the handshake toggles and their synchronizers
   * - both together
     - both low at once for 8 ``clk`` and 4 ``ring_clk`` cycles; any overlap
       of the two must last that long
     - everything, the pending copy and hold register to the defaults
     -

``rst_n`` is asserted asynchronously and released through a
``reset_synchronizer``. While it is asserted, and until the first frame flag
after it, input beats are dropped and ``fused_valid`` stays low. After
``rst_n`` alone, the pixel domain applies the pending copy before it accepts a
frame, and every lane uses its fixed airlight for the first frame.

``ring_rst_n`` reaches the ring through a two-stage ``synchronizer`` and acts
synchronously. A ring reset that falls during a commit therefore either lets
the commit finish or blocks it whole, and never leaves a partial
configuration in the hold register. From the third ``ring_clk`` edge after
``ring_rst_n`` falls to the second edge after it rises, ``ring_shift`` and
``ring_update`` are ignored. After both resets together, the ring acts
from the fifth ``ring_clk`` edge after the first of the two resets rises, and
not before the third edge after ``ring_rst_n`` rises, because the
synchronizer of ``ring_rst_n`` is itself held by the joint reset. The pixel
domain keeps running on its configuration.

The handshake toggles, their synchronizers, the hold register and the pending
copy are reset only when both resets are asserted together. A reset of one
domain alone therefore leaves both handshakes in step and never makes a false
toggle. A transfer that is outstanding at a reset of one domain alone is never
lost. During ``ring_rst_n`` alone it completes as usual. The pixel side copies
until the second ``clk`` edge after ``rst_n`` falls and again from the third
edge after it rises, so during ``rst_n`` alone the transfer completes at one
of those two edges or after the reset ends.

Clocks, power and test
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``, ``scan_mode``
   * - ``func``
     - 10 ns
     - 40 ns
     - 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - 1

The clocks are asynchronous. The pixel clock enters at the centre of the south
edge and feeds a balanced east-west spine along the logic band. Every lane
gates its pipeline and window registers through ``clock_gate``
(``sg13g2_slgcp_1``, with its test enable on ``scan_en``), enabled by the
valid bits of the stage and the lane's enable. The valid bits are never gated,
and a disabled lane stays gated. The macros' clock pins are taken from the tree
1.0 to 1.3 ns (slow corner) ahead of the registers in their lane: the macro's
clock-to-output is up to 7.58 ns, and its input hold up to 1.38 ns. Each
macro column has its own clock buffer between its two macros, fed from a tap
of the tree through a chain of repeaters every 600 um, and the tap is chosen
by the measured arrival.

Full scan replaces every flip-flop. There are eight balanced chains on
``clk``, stitched by location, and one chain on ``ring_clk``. No chain ends on
the first stage of a synchronizer. Until stitching, ``scan_out`` is tied low.

The power grid has Metal1 rails, TopMetal1 straps over the whole block, which
are also its supply pins, and Metal5 straps over the macros that cross their
Metal4 supply pins. TopMetal2 is left to the top level. Signals route on
Metal1 to Metal5. The static drop must stay within 3% on each rail.

Floorplan
---------

The block is a strip about four times as long as it is tall. The twelve macros
form two rows of six along the north and south edges, pins facing the logic
band between them. The north row is placed R0 and the south row MX. Lane k owns
macro columns 2k and 2k+1 from the west, with ``u_mem_int`` north and
``u_mem_trn`` south in the first column, and ``u_mem_coef0`` north and
``u_mem_coef1`` south in the second. The input enters at lane 0 on the west
edge, and the fusion sits at the east end.

The outline was derived at RTL freeze from the standard-cell area after scan,
clock trees and repair, measured on the frozen netlist, plus the macros.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - macro
     - 784.48 x 336.46 um, 0.264 mm2, 3.167 mm2 for twelve
   * - standard cells after scan, clock trees and repair
     - 2.09 mm2 taken for the outline; 2.11 mm2 routed, which gives 52.3%
   * - cells and macros
     - 5.26 mm2
   * - core at 52% utilization
     - 6359.04 x 1587.60 um (10.10 mm2), aspect 4.0
   * - die
     - 6379.20 x 1610.28 um (10.27 mm2), with a 10.08 um margin east and west
       and 11.34 um north and south, whole sites and rows
   * - logic band
     - 834.7 um between the macro rows, inside their 40 um halos
   * - channels between macro columns
     - 290 um
   * - west and east channels
     - 100 um, for the ring and scan ports in the west

At 52%, 5.26 mm2 of cells and macros need a core of 10.1 mm2, which at four to
one is 6.36 x 1.59 mm. The core width is a whole number of 0.48 um sites and
the height a whole number of 3.78 um rows (420 rows). Six macro columns and
the two end channels take 4.91 mm of the width, and the remaining 1.45 mm
gives five equal channels between the columns. The die area of 10.27 mm2 is a
goal of the locked limits. The channel between the first and second
north-row macros is kept clear of dense logic, with its Metal2 and Metal4
tracks open, so that the interface ECO can bring the fused output to the north
edge there.

Spare cells and input diodes
----------------------------

Spare gates are spread over the logic band for metal-only changes after tape-out.
The stitch stage places them after global placement, at the centres of a grid
of 31 columns of 205 um across the core and 4 rows of 209 um up the band, and
detailed placement then legalizes each group among the logic. Each group holds
the cells below, with every input tied low by one of two ``sg13g2_tielo``
cells of its own, so that neither drives more than 8 inputs. The cells and
their tie nets are marked dont_touch, so the repair steps never size, buffer
or remove them. Spare flip-flops are not included. A flip-flop would need a
clock from the tree and a place on a scan chain, and a dont_touch flip-flop
stops the tree builder.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - in the block
   * - ``sg13g2_inv_2``
     - 1
     - 124
   * - ``sg13g2_buf_2``
     - 1
     - 124
   * - ``sg13g2_nand2_2``
     - 2
     - 248
   * - ``sg13g2_nor2_2``
     - 1
     - 124
   * - ``sg13g2_a21oi_2``
     - 1
     - 124
   * - ``sg13g2_mux2_2``
     - 1
     - 124
   * - ``sg13g2_tielo``
     - 2
     - 248
   * - total
     - 9
     - 1,116

A group is named ``spare_<row>_<column>_<cell>``, with row 0 at the south of
the band and column 0 at the west. To use a spare in a metal-only change, cut
its input from the tie net in the wiring, connect the inputs and the output to
the nets of the change, and leave the base layers as they are. The spares of
one group lie within 60 um of each other, so one group can replace a small
cone of logic. Pick the group nearest the nets that you change.

Each input port's net has an ``sg13g2_antennanp`` diode named
``input_diode_<port>``, on the free site nearest its pin. The diode protects
the gates inside from the charge that the top level's wire to the pin collects
during its own etch. The pins at the south edge lie between macro columns,
where the channels have no rows, so the row at the core's south edge is kept
in each channel for their diodes. A blockage keeps global placement out of
those rows and is removed once the diodes are fixed. The clock tree builder
and the repair stage's port buffers would move a diode to their outputs, so
both put it back on the port net. Each repair clears the diodes' dont_touch
mark while it runs, since a marked diode stops it from buffering an input
net, and then puts any diode left behind a new buffer back on its port net. The repair stage also ties the supplies of
the spares and diodes, which ``global_connect`` skips while they are marked.

``scripts/check_spares.tcl`` checks both on a database: the mix and the ties
of every group, dont_touch, a full grid, a share of 0.8% to 1.5% of the cells,
and a diode within 40 um of every input pin. ``make check-spares`` runs it on
the placed and final databases of both revisions.

Interface ECO
-------------

The second revision moves the fused output to the western third of the north
edge and tightens the port budgets to 5.5 ns on ``pix_*`` and 5.0 ns on
``fused_*``. It is made by scripts on the signed-off base's final database,
with the frozen RTL. The clock tree, every flip-flop and every macro stay
where they are, and at most 800 standard cells are added, resized or moved.

Starting point
~~~~~~~~~~~~~~

On the base's final database (``13_final``), the output registers and their
pin drivers stand at the east end of the band, and the input registers stand
along the first two lanes.

.. list-table::
   :header-rows: 1

   * - cells
     - place (um)
   * - ``fused_pixel[0]`` to ``[11]`` registers
     - x 4219.7 to 4251.4, y 797.6 to 835.4
   * - ``fused_valid`` register
     - 4844.2, 1013.0
   * - ``fused_frame``, ``fused_line`` registers
     - x 5459.0 to 5460.0, y 820.3 to 824.0
   * - pin drivers of the fused outputs
     - ``sg13g2_buf_8`` at x 4957.9 to 5344.8 (13 outputs),
       ``sg13g2_buf_1`` at x 5476.8 to 5481.1 (frame and line)
   * - ``u_input.in_*`` registers (33)
     - x 289.9 to 2972.2, y 793.8 to 982.8, behind hold delay cells at the
       west pins
   * - interface channel
     - x 894.56 to 1184.96 between ``u_lane0.u_mem_int`` and
       ``u_lane0.u_mem_coef0``, from the band to the north edge (y 1610.28)

Route and budget
~~~~~~~~~~~~~~~~

Each fused output keeps its register and its pin driver. From the driver the
route runs west along the band at the driver's height to the pin's place in
the channel, and then north to the die edge, 4.2 to 4.8 mm. The last
repeater stands below the channel mouth's partial blockage (y at most
1132.48 um), about 480 um from the pin.

The output budget is the 10 ns period less the 5.0 ns output delay and the
0.3 ns uncertainty, 4.7 ns from the mean clock arrival to the pin, with 5%
derate on every delay. It covers the register's offset from the mean arrival
(within 0.145 ns at the port registers), its clock-to-output, the base's pin
driver and the repeated route. The output registers drive up to 0.22 pF of
wire to their pin drivers, so the clock-to-output of ``fused_pixel[3]`` is
1.26 ns at slow and its pin driver adds 0.57 ns. A repeated route of 4.8 mm
at 0.47 ns/mm adds 2.3 ns. On placement parasitics the worst output kept
0.88 ns, and 1.28 ns once routed and extracted, mostly on Metal5.

A chain of ``sg13g2_buf_8`` on placement parasitics at the slow corner gave
these stage figures.

.. list-table::
   :header-rows: 1

   * - spacing
     - stage delay
     - delay per mm
     - slew
   * - 400 um
     - 0.208 ns
     - 0.52 ns
     - 75 ps
   * - 600 um
     - 0.282 ns
     - 0.47 ns
     - 95 ps
   * - 800 um
     - 0.370 ns
     - 0.46 ns
     - 112 ps

The ECO uses ``sg13g2_buf_8`` every 600 um. Beyond that the delay per mm
gains little, and the slew grows toward the margins that the corners' scaled
capacitance takes. A weak pin driver (``sg13g2_buf_1``) gets its first
repeater 30 um away. This gives 7 to 9 repeaters for each output, 114 in all,
against the 800 cells allowed.

The pixel inputs need no cells. At 5.5 ns the input budget is 10 ns less
5.5 ns and the 0.3 ns uncertainty, 4.2 ns, and the base's extracted paths
from the west pins to ``u_input.in_*`` already meet it with 1.29 ns to spare
at slow.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The pins are placed by ``place_pin`` on Metal2, 4.8 um apart around the
channel's centre, in the team's order from west to east: ``fused_valid``,
``fused_frame``, ``fused_line``, then ``fused_pixel[0]`` to ``[11]``. Each
repeater goes to the nearest free site of its target, where filler cells
count as free. A site is taken only if no other net's Metal1 lies inside the
cell and the Metal2 tracks over its pins are clear, because a held wire over
a pin would leave the router no access. The filler cells under each new cell
are removed, and the remaining gaps are filled again with new filler cells.
No existing cell is moved or resized.

The routing keeps every existing wire. A scratch session reads the placed
DEF, turns the wires of every unchanged net (clock nets included, with the
router's patches) into special wires, which the router treats as fixed, and
routes only the changed nets. The global routes are steered to Metal4 and
Metal5, because the band's Metal2 and Metal3 are taken by the base's routes
and the global router does not count them. The routed nets are then spliced
into the placed DEF, which becomes the revision's database.


Held fused pixel
----------------

Release 1.2 makes ``fused_pixel`` hold the last output beat's pixel between
beats, as the table under `Input cadence and flush`_ gives. It is a
metal-only change of both 1.1 revisions: stage ``17_metal`` changes the
base's final database (``13_final``) and stage ``18_eco_metal`` the interface
ECO's (``16_eco_final``). Every cell, spare and filler cell keeps its master,
place and orientation, and the clock tree, pins, die and core stay as they
are. Only the wires of the changed nets are new.

Circuit
~~~~~~~

Each of the twelve ``fused_pixel`` registers gets a 2:1 select ahead of its D
pin. The select passes the present D net (the beat's pixel, or 0 for a beat
with no lane enabled) when the beat's valid bit is 1 and the register's own Q
otherwise. The valid bit is the net at the D pin of the ``fused_valid``
register (``u_fusion.valid_delay[46]``), which is 1 in the cycle before the
beat leaves. ``fused_valid`` itself must never be the select, because it is 1
only in the cycle after the pixel has loaded. The registers clear
asynchronously on ``rst_n``, so the hold starts from 0 after a reset.

A spare group holds one ``sg13g2_mux2_2``, so each group used carries two
bits: one on its MUX2 and one on a select built from its other gates.

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - connections
   * - MUX2
     - ``mux2``
     - A1 = D net, A0 = Q, S = select, X = new D
   * - NAND
     - ``nand2_a``, ``nand2_b``, ``a21oi``, ``inv``
     - ``inv``: A = select. ``nand2_a``: A = D net, B = select.
       ``nand2_b``: A = Q, B = inverted select. ``a21oi``: A1 and A2 = the
       two NAND outputs, B1 stays tied low, Y = new D

The select net reaches the groups through the groups' buffers, so that no net
drives more than 8 inputs. The root buffer is the one nearest the select's
driver. Its net drives the select inputs of its own group and the buffers of
the other groups, and each of those drives the select inputs of its group
(three when the group carries both forms).

Spares used
~~~~~~~~~~~

The output registers stand at x 4001 to 4045 um and y 815 to 845 um on both
1.1 databases, and every bit's D pin has 7.95 to 8.25 ns of setup slack at
slow before the change. The stage orders the bits by that slack and gives each
bit, in turn, the free slot that adds the least wire: from the D net's driver
to the group and back to the register, plus the Q leg to the group, with 40 um
added for the NAND form. Only groups within 700 um of the registers are
considered.

Every other net keeps its wires, so a spare pin is usable only if the router
can reach it. The stage reads the other nets' Metal1 and Metal2 near each
group and rules out a form when one of its pins has another net's Metal1 on
it or another net's Metal2 on every Metal2 track over it. A group whose
buffer is blocked is not used. On the base, for example, a held Metal2 wire
covers the output of ``spare_1_19_mux2``, so that group carries only its NAND
form.

.. list-table::
   :header-rows: 1

   * - group
     - place of its MUX2 (um)
     - MUX2 form
     - NAND form
   * - ``spare_2_19``
     - 4009.9, 911.0
     - ``fused_pixel[8]``
     - ``fused_pixel[5]``
   * - ``spare_1_19``
     - 4009.9, 699.3
     - (output blocked)
     - ``fused_pixel[3]``
   * - ``spare_2_20``
     - 4215.4, 911.0
     - ``fused_pixel[6]``
     - ``fused_pixel[4]``
   * - ``spare_2_18``
     - 3805.0, 907.2
     - ``fused_pixel[9]``
     - ``fused_pixel[11]``
   * - ``spare_3_19``
     - 4009.9, 1118.9
     - ``fused_pixel[2]``
     - ``fused_pixel[7]``
   * - ``spare_1_18``
     - 3805.0, 699.3
     - ``fused_pixel[0]``
     - ``fused_pixel[10]``
   * - ``spare_1_20``
     - 4215.4, 699.3
     - ``fused_pixel[1]``
     -

The root buffer is ``spare_1_19_buf``, so its net drives the two select
inputs of its own group and the buffers of the six other groups. In all, 37
spares are used, and each group's ``nor2`` stays tied. The added wire is 300
to 1010 um a bit, which costs about 1 ns at slow at most. That leaves every
bit about 7 ns of setup slack, so every bit can meet setup metal-only. The
mapping above is the base's; the stage writes each revision's own to
``reports/<stage>.mapping.rpt``.

Nets cut and joined
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - change
   * - D net of each register (``_070818_`` and so on)
     - cut from the register's D, joined to the select's data input
   * - Q net of each register
     - joined to the select's hold input as well
   * - ``eco_fused_pixel<N>_next``
     - new, from the select's output to the register's D
   * - ``eco_fused_pixel<N>_load``, ``eco_fused_pixel<N>_keep``
     - new, between the NAND form's gates
   * - ``u_fusion.valid_delay[46]``
     - joined to the root buffer as well
   * - ``eco_hold_select``, ``eco_hold_select_<group>``
     - new, the select tree
   * - ``eco_hold_select_inverted_<group>``
     - new, the NAND form's inverted select
   * - ``<group>_tie_a_low``, ``<group>_tie_b_low``
     - the used inputs cut from the tie nets

That makes 76 changed nets on the base. The stage writes them to
``<stage>.nets`` and the used spares to ``<stage>.spares`` in the build
folder. Every other net keeps its wires exactly.

Timing
~~~~~~

The feedback is a loop of one clock-to-output, one or two gates and the wire,
on the same clock leaf, so hold at fast is set by that loop and must keep
20 ps. A spare buffer in series is the metal-only remedy if it does not.

In the interface ECO revision the Q nets drive the repeater chains to the
north pins, and the output ports keep 0.99 to 1.90 ns of slack at slow before
the change. The first repeater of each chain is the base's pin driver near
x 5200 um, 1.2 mm east of the registers, so the feedback is taken from Q
in both revisions. The feedback leg adds about 0.02 to 0.05 pF to a Q net
that already carries up to 0.19 pF. The stage reports the slack at the
twelve D pins and the slack, slew and capacitance at the ``fused_*`` ports
before the change (``<stage>_start.endpoints.rpt``) and after it
(``<stage>.endpoints.rpt``).

Routing
~~~~~~~

A scratch session reads the changed DEF, clears the old wires of the changed
nets, turns the wires of every other net into special wires, which the router
treats as fixed, and routes only the changed nets on Metal2 to Metal4. No held
net is ever released. Metal5 is the top signal layer, so an antenna on a long
Metal5 run would have no higher layer to jump to, while no diode can be added.

A changed net whose long Metal3 run reaches a gate before it reaches the
driver's diffusion breaks the antenna rules (six nets on each revision in
the development build, most of them Q nets). A second session reads the
first one's result, holds every other changed net as well, and routes those
nets again on Metal2 and Metal3 alone. Every piece of such a net then joins
the driver's diffusion by the Metal3 etch, and the antenna check must come
out clean. The routed nets of both sessions are spliced into the changed DEF,
which becomes the revision's database. The stage fails on any router marker,
any unrouted net and any antenna violation.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

The metal stages first hold their start to a committed digest of the 1.1
base layers and stop when it differs. After the change, three checks of
their own hold each metal revision to its start, and ``make check-metal``
runs them with the four-state, scan shift, scan return, clock, floorplan and
pin checks on both revisions. ``make metal-faults`` shows each of the three
failing on a planted fault.

.. list-table::
   :header-rows: 1

   * - script
     - inputs
     - passes when
   * - ``scripts/base_layers.tcl``
     - ``BASE_DB``, ``BASE_DIGEST``, ``BASE_MODE`` (``check`` or ``write``)
     - every instance, filler cells included, has the master, place and
       orientation of the digest, which holds a SHA-256 of the sorted listing
       as a whole and for each kind (macro, filler, spare, other)
   * - ``scripts/check_metal_spares.tcl``
     - ``CHECK_DB``, ``SPARES_USED``
     - every unused spare has every input on its group's tie net and its
       output open, every used spare has no floating input, at least one
       input on a driven signal net and a load on its output (an input may
       stay on its own group's tie net as a constant), and no tie net drives
       more than 8 inputs
   * - ``scripts/check_held_wires.tcl``
     - ``START_DB``, ``CHECK_DB``, ``CHANGED_NETS``
     - every net outside the list, supplies included, has the same shapes
       and pins as in the start, and the nets with other shapes are exactly
       the listed nets with wires (``nets_rerouted``)

The digests ``eco/base_layers_13_final.txt`` and
``eco/base_layers_16_eco_final.txt`` were written from the release 1.1 build
of commit aa88c03, kept from the release run, with
``BASE_MODE=write``. To find a moved instance when a digest differs, write
both listings through ``BASE_LISTING`` and compare them. The gate-level scan
return test (``tests/scan/run_scan_return.sh``) shifts scan data into the
output registers and checks that ``fused_pixel`` keeps it after the return to
functional mode and clears on ``rst_n``.
