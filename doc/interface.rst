Slice compositor interface
==========================

The slice compositor takes pixel beats of three range slices on its west edge
and sends fused pixels from its east edge. You configure it, and read its
status, through a serial register ring on the south edge. This page gives what
you see at every port and in every ring field, fully enough to verify the
block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - pixel clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - pixel-domain reset, asserted low
   * - ``pix_valid``
     - in
     - 1
     - clk
     - beat valid, at most one beat every two cycles
   * - ``pix_frame``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``pix_line``
     - in
     - 1
     - clk
     - last beat of a line
   * - ``pix_slice0``, ``pix_slice1``, ``pix_slice2``
     - in
     - 10 each
     - clk
     - slice intensities
   * - ``fused_valid``
     - out
     - 1
     - clk
     - output beat
   * - ``fused_frame``
     - out
     - 1
     - clk
     - output pixel (0, 0)
   * - ``fused_line``
     - out
     - 1
     - clk
     - output pixel at column W-1
   * - ``fused_pixel``
     - out
     - 12
     - clk
     - fused pixel, held between beats from release 1.2
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, asserted low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - serial data in
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - commit strobe
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - serial data out
   * - ``scan_en``
     - in
     - 1
     - held by mode
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - held by mode
     - test mode
   * - ``scan_in``
     - in
     - 9
     - clk, ring_clk
     - chains 0 to 7 on clk, chain 8 on ring_clk
   * - ``scan_out``
     - out
     - 9
     - clk, ring_clk
     - chains 0 to 7 on clk, chain 8 on ring_clk

Inputs are sampled on the rising edge of their clock, and outputs change after
it. ``scan_en`` and ``scan_mode`` are 0 in functional operation.

Pixel input
-----------

A beat is a cycle with ``pix_valid`` high. ``pix_frame`` and ``pix_line`` are
read only in such a cycle. A frame is H lines of W beats. The first beat of a
frame has ``pix_frame`` set, and the last beat of each line has ``pix_line``
set. The cadence that the input must keep, and what happens when it does not,
are given in the specification (Input cadence and flush).

Fused output
------------

Each frame gives exactly W x H output beats. Output pixel (x, y) leaves a fixed
L cycles after the beat that completes its last window, which is input beat
(x+6, y+6) or the flush beat in its place.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - latency L
     - 50 cycles
   * - output rate
     - one beat for each input beat or flush beat inside the frame

Between beats ``fused_valid``, ``fused_frame`` and ``fused_line`` are 0. In
releases 1.0 and 1.1 ``fused_pixel`` is 0 there too. From release 1.2 it
holds the pixel of the last output beat, so you can sample it in the cycle
after ``fused_valid``. It is 0 after ``rst_n`` until the first output beat,
and a beat with no lane enabled carries 0, which is then held. Output beats
are at least two cycles apart.

.. list-table:: Release 1.2 change at the output registers
   :header-rows: 1

   * - item
     - base (``17_metal``) and interface ECO (``18_eco_metal``)
   * - gate ahead of each ``fused_pixel`` register's D pin
     - a spare ``sg13g2_mux2_2``, or a spare select of two ``sg13g2_nand2_2``,
       ``sg13g2_a21oi_2`` and ``sg13g2_inv_2``
   * - select
     - ``u_fusion.valid_delay[46]``, the D net of the ``fused_valid``
       register, through spare ``sg13g2_buf_2`` cells
   * - nets cut
     - each register's D net from its D pin, and the used spare inputs from
       their tie nets
   * - nets joined
     - the D net and the register's Q to the select, the select's output to
       the D pin

After scan shift, ``fused_pixel`` keeps the bits that the shift left in its
registers until the next output beat or ``rst_n``. The gates, groups and nets
of each revision are listed in the specification (Held fused pixel).

Configuration ring
------------------

The ring is a 220-bit register R. In a cycle with ``ring_shift`` high and
``ring_update`` low, R becomes ``{ring_in, R[219:1]}``. ``ring_out`` is R[0]
at all times, so the first bit that you shift in leaves first once 220 more
bits follow it. To write a configuration, you shift in 220 bits, bit 0 first
and bit 219 last, and pulse ``ring_update`` for one cycle.

In a cycle with ``ring_update`` high, R does not shift. If no configuration
transfer is outstanding, R[219:51] is committed to the hold register and a
transfer to the pixel domain starts. Otherwise the commit is refused and
``update_refused`` is set. In both cases R[50:0] is loaded from the last status
snapshot, with ``update_refused`` as it stands after this update. The next
220 shifts bring the status out at ``ring_out``, bit 0 first.

Ring fields
~~~~~~~~~~~

Lane k (0, 1 or 2) has its fields at base 82 + 46k.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 9:0
     - ``airlight0``
     - 0
     - status: lane 0 airlight in use
   * - 19:10
     - ``airlight1``
     - 0
     - status: lane 1 airlight in use
   * - 29:20
     - ``airlight2``
     - 0
     - status: lane 2 airlight in use
   * - 45:30
     - ``frame_count``
     - 0
     - status: frames accepted, wrapping
   * - 46
     - ``line_error``
     - 0
     - status: misplaced line flag seen
   * - 47
     - ``frame_error``
     - 0
     - status: frame flag during a frame or its flush
   * - 48
     - ``extra_error``
     - 0
     - status: beat after line H-1
   * - 49
     - ``cadence_error``
     - 0
     - status: beat too early
   * - 50
     - ``update_refused``
     - 0
     - status: a ``ring_update`` was refused
   * - 61:51
     - ``width``
     - 1024
     - W, 8 to 1024
   * - 72:62
     - ``height``
     - 768
     - H, 8 to 1024
   * - 80:73
     - ``w_min``
     - 1
     - contrast weight floor, 0 acts as 1
   * - 81
     - ``clear_errors``
     - 0
     - clear the sticky errors at each accepted frame flag while set
   * - base + 0
     - ``enable``
     - 1
     - lane enable
   * - base + 1
     - ``use_fixed``
     - 0
     - use the fixed airlight in every frame
   * - base + 9 : base + 2
     - ``omega``
     - 230
     - haze retention, 256 stands for 1.0
   * - base + 19 : base + 10
     - ``t0``
     - 102
     - transmission floor, 1024 stands for 1.0, 0 acts as 1
   * - base + 35 : base + 20
     - ``epsilon``
     - 100
     - guided filter regularization, 0 acts as 1
   * - base + 45 : base + 36
     - ``fixed_airlight``
     - 1023
     - airlight for the first frame and with ``use_fixed``, 0 acts as 1

Status bits are written by ``ring_update`` only; what you shift into them is
ignored. The reset column gives the value after ``ring_rst_n`` for R, and after
both resets for the hold register and the pending copy.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``ring_update`` while a transfer is outstanding
     - refused, ``update_refused`` set, the hold register and the pixel
       configuration unchanged
   * - ``ring_update`` and ``ring_shift`` in one cycle
     - the update happens, and R does not shift
   * - two configurations committed within one frame
     - the later one that was accepted is applied at the next frame flag
   * - a configuration arriving in the cycle of a frame flag
     - applied at that frame flag if the pending copy was complete by the
       ``clk`` edge that ends the cycle after the flag's pin cycle, else at
       the next frame flag
   * - ``pix_frame`` during a frame or its flush
     - dropped, ``frame_error``, the frame completed by the input stage
   * - beats beyond line H-1
     - dropped until the next frame flag, ``extra_error``
   * - ``pix_line`` at a column other than W-1, or missing at W-1
     - dropped until the next frame flag, ``line_error``, the frame completed
   * - a beat within 2 cycles of the one before, or during a line's flush
     - dropped until the next frame flag, ``cadence_error``, the frame
       completed
   * - a beat in the first two cycles after ``rst_n`` rises
     - dropped silently, since the pixel domain is still in reset; a frame
       flag from the third rising ``clk`` edge on is accepted
   * - ``ring_shift`` or ``ring_update`` in the first two ``ring_clk`` cycles
       after ``ring_rst_n`` rises
     - ignored; from the third edge on they act
