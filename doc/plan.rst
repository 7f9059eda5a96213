Defect comparator slice: specification
======================================

``ddc_slice`` compares one 512-column sensor tap of a photomask image with a
reference rendered from the mask database. Every cycle of ``clk`` it takes one
coverage pixel from the rasterizer and one transmitted and reflected pixel pair
from the sensor interface, and returns one 72-bit result word to the defect
merger. The reference is rendered with a 9x9 symmetric kernel. It is one flat
hard macro in ASAP7 that must close at 909 ps (1.1 GHz) at the SS corner
(0.63 V, 100 C), with hold closed at FF.

We keep the design flat. The critical loop (south edge, renderer, classifier,
south edge) crosses the whole die, a partition boundary would add port budgets
and a second clock tree, and at about 50,000 cells it would save no run time
that matters. The same RTL is laid out as two speed grades, each one flat hard
macro: ``ddc_slice`` at 1.1 GHz and ``ddc_slice_1200`` at 1.2 GHz (see Speed
grade at 1.2 GHz). Everything before that section holds for both grades,
with the 1.1 GHz figures. A derivative with a 7x7 kernel and four SRAM
macros, ``ddc_slice_7x7``, is a third hard macro at 1.1 GHz (see Derivative
with a 7x7 kernel).

This document is the specification. Ports, registers and the collision rules
of the register port are in the interface specification, and the bit-exact
reference model in ``model/`` follows both.

Streams
-------

Both inputs are valid-only streams with no back-pressure. The markers are
asserted together with a valid pixel: ``sof`` with the first pixel of a frame,
``sol`` with the first pixel of every line and ``eof`` with the last pixel of a
frame. Markers are ignored in a cycle without ``valid``. A frame is one swath.

* The result stream has R lines (rows 0 to R-1) of 512 words (columns 0 to
  511) per frame, with R of 1 or more.
* The sensor interface sends a one-pixel apron to the west and north of the
  tap, so a captured line has 513 pixels, for columns -1 to 511, and a captured
  frame has R+1 lines, for rows -1 to R-1. Column -1 is the last column of the
  neighbouring tap and row -1 the sensor line before the swath. Captured line m
  of a frame (m counted from the line with ``cap_sof``) is row m-1, and its
  pixel i (counted from ``cap_sol``) is column i-1. Apron pixels give no result
  word.
* The rasterizer renders a four-pixel apron round the tap. A coverage line has
  520 pixels, for columns -4 to 515, and a coverage frame has R+8 lines, for
  image rows -4 to R+3. Coverage line k of a frame (k counted from the line with
  ``cov_sof``) holds image row k-4, and its pixel j (counted from ``cov_sol``)
  is column j-4.
* Coverage pixel (r, c) is the mask coverage of the square centred half a
  pixel up and to the left of captured pixel (r, c), that is, at captured
  position (r-1/2, c-1/2). The nominal fractions of the aligner are therefore
  16 in both axes (see Aligner).
* Pixels of a line arrive on consecutive cycles, and lines start every 528
  cycles, so the last pixel of a coverage line is in cycle 519 of its line
  period. A coverage line that breaks this is reported (see Stream checks).
* Between frames the captured stream pauses for at least seven line periods,
  in which the coverage stream sends the first seven lines of the next frame
  (rows -4 to 2). This is a change to the captured stream, which paused for
  five line periods in the 7x7 design, and the ID register marks the new
  format. The pause is derived in Latency and skew.
* Every coverage line, the first line of a frame included, starts at least 528
  cycles after the previous coverage line started. A line that starts earlier
  is reported (an early line start, see Stream checks).

The reference and the aligned pixel at a tap seam are therefore the same as in
the middle of the tap. Neither the window nor the aligner ever needs padding.

Latency and skew
^^^^^^^^^^^^^^^^

A pixel is on the input pins in cycle t when the rising edge of ``clk`` that
ends cycle t samples it. A latency of L cycles means that the result word is on
the output pins in cycle t+L, that is, it is launched by edge L of the
pipeline table below, counting the edge that sampled the input as edge 1.

========================================  ==========
Figure                                    Value
========================================  ==========
L_cov, coverage pixel (r+4, c+4) to the   11 cycles
result word of captured pixel (r, c)
L_cap, captured pixel (r, c) to its       7 cycles
result word
D = L_cov - L_cap, the fixed skew         4 cycles
========================================  ==========

The three figures are fixed at the first placed timing of the 9x9 design and
do not change after RTL freeze. Both latencies are the same for every pixel,
because the rasterizer and the merger count cycles. The limits are 13
(captured) and 15 (coverage) cycles.

Captured pixel (r, c), apron pixels included, must be on ``cap_*`` exactly D
cycles after coverage pixel (r+4, c+4), the last pixel of its window, was on
``cov_*``. That pixel is pixel j = c+8 of coverage line k = r+8. So ``cap_sof``
(row -1, column -1) comes with coverage line 7, D+7 cycles after that line's
``cov_sol``, and ``cap_eof`` comes D cycles after ``cov_eof``.

The pause between captured frames follows from this pairing. With coverage
frames back to back (the next ``cov_sof`` in the line slot right after the last
coverage line), the captured line with ``cap_sof`` starts 8 x 528 cycles after
the start of the captured line with ``cap_eof``. That leaves seven whole line
periods without a captured pixel, which is the minimum pause. A pause of six
line periods puts ``cap_sof`` one line early, which is a pairing error.

Function
--------

All arithmetic is on exact integers. ``>>`` is an arithmetic shift (floor
division by a power of two), and ``clip(x, lo, hi)`` limits x to the range.

Window
^^^^^^

The 9x9 coverage window of captured pixel (r, c) holds the coverage pixels
C(r+i, c+j) for i and j from -4 to 4. Coverage pixels are unsigned 10-bit
values (0 to 1023, with 1023 for a fully covered pixel).

Reference renderer
^^^^^^^^^^^^^^^^^^

Each kernel is eightfold symmetric, so the weight of tap (i, j) depends only on
the unordered pair ``(M, m) = (max(|i|, |j|), min(|i|, |j|))``. Tap (i, j)
belongs to group g = M(M+1)/2 + m. The fifteen groups, in the order used by the kernel
row, are:

=====  =========  ======  =====  =========  ======
Group  (max,min)  Taps    Group  (max,min)  Taps
=====  =========  ======  =====  =========  ======
0      (0,0)      1       8      (3,2)      8
1      (1,0)      4       9      (3,3)      4
2      (1,1)      4       10     (4,0)      4
3      (2,0)      4       11     (4,1)      8
4      (2,1)      8       12     (4,2)      8
5      (2,2)      4       13     (4,3)      8
6      (3,0)      4       14     (4,4)      4
7      (3,1)      8
=====  =========  ======  =====  =========  ======

* Group sum G_g is the sum of the coverage pixels of the taps in group g, an
  unsigned 13-bit value (at most 8 x 1023 = 8184).
* The coefficients K_T,g and K_R,g are 12-bit two's complement (-2048 to 2047),
  in units of 1/2048, so that a kernel whose 81 taps sum to 2048 has unit gain.
* S_X = sum over the fifteen groups of K_X,g x G_g, for each channel X (T for
  transmitted, R for reflected). S_X is a 29-bit signed value, because its
  magnitude is at most 81 x 1023 x 2048 = 169,703,424, below 2^28.
* The gain GAIN_X is unsigned 12-bit, with 1024 for unit gain, and the offset
  OFFSET_X is an 11-bit two's complement count of pixel levels (-1024 to 1023).
* The reference is

  ``REF_X = clip((S_X * GAIN_X + OFFSET_X * 2^21 + 2^20) >> 21, 0, 1023)``

  so the scaled value is rounded half up once, after the offset is added.

``KERNEL_SIZE`` stays a parameter of the RTL, and only 9 elaborates. Any other
value stops elaboration with a message, because the streams, the memories and
the latencies are built for the 9x9 window.

Aligner
^^^^^^^

Each captured channel is shifted by a bilinear interpolation in steps of
1/32 pixel. Channel X (T or R) has the fractions FX_X and FY_X (0 to 31).
P(r, c) is the captured pixel of that channel.

* Neighbours: P(r, c-1), P(r-1, c) and P(r-1, c-1). In row 0 and column 0
  they come from the captured apron, so every pixel is shifted alike.
* Horizontal step, for rows r and r-1:
  ``H(y) = (32 - FX) * P(y, c) + FX * P(y, c-1)``, at most 32736.
* Vertical step: ``V = (32 - FY) * H(r) + FY * H(r-1)``, at most 1,047,552.
* Aligned pixel: ``A_X = (V + 512) >> 10``, 0 to 1023. No clip is needed.

So larger fractions move the sampling point up and to the left, to
(r - FY/32, c - FX/32). At FX = FY = 16 it is the position of coverage pixel
(r, c), and the aligner covers displacements from -16/32 to +15/32 pixel about
it in each axis.

Residuals
^^^^^^^^^

``D_X = A_X - REF_X``, an 11-bit two's complement value (-1023 to 1023).

Classifier
^^^^^^^^^^

The gradient is the 3x3 Sobel operator at the window centre:

* ``GX = [C(r-1,c+1) + 2 C(r,c+1) + C(r+1,c+1)] - [C(r-1,c-1) + 2 C(r,c-1) + C(r+1,c-1)]``
* ``GY = [C(r+1,c-1) + 2 C(r+1,c) + C(r+1,c+1)] - [C(r-1,c-1) + 2 C(r-1,c) + C(r-1,c+1)]``

Both are 13-bit two's complement values (-4092 to 4092). The magnitude is
``MAG = |GX| + |GY|`` (0 to 8184). With the seven magnitude thresholds
MAG_THRESHOLD_0 to 6 (unsigned 13-bit, in any order), the level is the number
of thresholds with ``MAG >= threshold``, 0 to 7. The octant is a 3-bit value
with bit 2 set when GX < 0, bit 1 set when GY < 0 and bit 0 set when
``|GY| > |GX|``. The context is ``level * 8 + octant``, 0 to 63.

The boundary table row of that context holds eight half-planes. Half-plane h
(0 to 7) occupies bits 32h+31 to 32h of the 256-bit row: a in bits 32h+7 to
32h, b in bits 32h+15 to 32h+8 (both 8-bit two's complement) and c in bits
32h+31 to 32h+16 (16-bit two's complement). The pixel passes half-plane h when

``a * D_T + b * D_R + c >= 0``

and it is a defect when it fails any of the eight. A half-plane with a, b and c
all zero always passes.

Alignment tracker
^^^^^^^^^^^^^^^^^

The tracker keeps the fractions that the aligner uses. For each captured line
it sums, over the pixels of the line whose result word is valid, the products
of each channel's residual with the gradient:

``SX_X = sum of D_X * GX`` and ``SY_X = sum of D_X * GY``

Each product fits in 23 bits and each sum over 512 pixels in 32 bits, so the
four sums are exact 32-bit two's complement values. After the pixel in column
511 of every captured line (valid or not, row -1 included) the tracker updates
each fraction F of channel X with its sum S, the channel's step TRACK_STEP_X
(two's complement, -8 to 7) and the shared threshold TRACK_THRESHOLD (0 to
2^31-1):

* ``S > TRACK_THRESHOLD``: ``F = clip(F + TRACK_STEP_X, 0, 31)``
* ``S < -TRACK_THRESHOLD``: ``F = clip(F - TRACK_STEP_X, 0, 31)``
* otherwise F is unchanged,

and clears the sums. The sums also restart at every pixel with ``cap_sol``.
The new fractions apply from the first pixel of the next line. Row -1 has no
results, so its sums are zero and it leaves the fractions unchanged.

The sign of a sum depends on the contrast of the channel against coverage. For
a channel whose reference rises with coverage (reflected light from chrome), a
positive sum means that the captured image lies ahead of the reference, and a
positive step moves the sampling point back. Where the reference falls as
coverage rises (transmitted light), the same displacement gives a negative sum,
so that channel needs a negative step. Each channel's step is set to the sign
of its kernel's gain against coverage. At the pixel with ``cap_sof`` the four
fractions are loaded from FRACTION_INIT, so every frame starts from the
configured alignment. From a pairing error to the next ``cap_sof``, the
updates, and so FRACTION, are not specified. A step of zero turns the tracker
off for that channel.

Result word
^^^^^^^^^^^

==========  ================================================
Bits        Field
==========  ================================================
71, 70, 69  ``sof``, ``sol``, ``eof`` of the result stream
68          defect flag
67:62       context
61:51       D_T, transmitted residual (signed)
50:40       D_R, reflected residual (signed)
39:30       REF_T
29:20       REF_R
19:10       A_T, aligned transmitted pixel
9:0         A_R, aligned reflected pixel
==========  ================================================

``res_word`` is zero in every cycle in which ``res_valid`` is low. The result
markers belong to the result stream, which has no apron: ``sof`` is set for
pixel (0, 0), ``sol`` for every pixel of column 0 and ``eof`` for pixel
(R-1, 511), the pixel that carried ``cap_eof``.

Stream checks
^^^^^^^^^^^^^

Stream control counts coverage lines from ``cov_sof`` and pixels from
``cov_sol``, and checks both streams. A coverage frame runs from the pixel
with ``cov_sof`` to the pixel with ``cov_eof``, and pixels outside a frame are
ignored.

Coverage lines. Inside a frame every coverage line, apron lines included, must
be exactly 520 pixels on consecutive cycles, starting with a pixel that carries
``cov_sol`` (or ``cov_sof`` for the first line). A line error is

* a cycle without ``cov_valid``, or a pixel with ``cov_sol`` or ``cov_sof``,
  after the first pixel of a line and before its 520th,
* a pixel after the 520th that carries neither ``cov_sol`` nor ``cov_sof``,
* ``cov_eof`` on any pixel other than the 520th of its line (j = 519),
* an early line start (below).

After a line error, the rest of its line may or may not report further line
errors. Every later line of the frame is checked as usual.

Line starts. A line start is a coverage pixel with ``cov_sof``, or a pixel
with ``cov_sol`` inside a frame. A ``cov_sol`` outside a frame starts no line,
like every other pixel there. A line start in cycle n is early if the line
start before it was in cycle m with n - m < 528; the line error is in cycle n,
the cycle in which the early pixel is on the pins. A line start at exactly 528
cycles (n - m = 528), or later, is legal. The first line start after reset has
no line start before it and is never early; a pixel sampled while the compute
logic is in reset starts no line. Every line start counts as the previous one
for the next, an early one too. An early start before the 520th pixel of the
line before it is also the error of the first item, and is one line error.

``cov_eof`` closes the frame also on a line error, and ``cov_sof`` starts a new
frame also inside an open one. A line error in cycle n sets the sticky status
bit LINE_ERROR, spoils its coverage frame and blocks the results of every
captured pixel from cycle n+D on. A line error in the cycle of a ``cov_sof``
belongs to the frame that the ``cov_sof`` ends, not to the one it starts. An
early ``cov_sol`` therefore spoils its own frame, and no captured pixel paired
from cycle n+D on gives a valid result. An early ``cov_sof`` spoils the frame
before it, sets LINE_ERROR and blocks from cycle n+D on; the frame that it
starts is not spoiled, so that frame's correctly paired ``cap_sof`` lifts the
block and its results are valid. The result words of the frame before that
were paired before cycle n+D keep their valid, as for any line error.

Pairing. A coverage pixel with k >= 7 and j >= 7 completes the window of
captured pixel (k-8, j-8). D cycles after such a pixel, the captured stream
must show a valid pixel with ``sof`` set exactly when k = 7 and j = 7, ``sol``
set exactly when j = 7 and ``eof`` equal to that coverage pixel's ``cov_eof``.
In every other cycle ``cap_valid`` must be low. Each cycle that breaks this
rule (a missing or extra captured pixel, a marker that differs, a gap in either
stream inside the paired area, a captured frame that starts a line late, a
``cap_sof`` with no coverage frame) sets the sticky status bit PAIR_ERROR and
blocks the results. The pixel of the cycle that broke the rule has no valid
result.

While blocked, ``res_valid`` stays low for every pixel. The block is lifted by
a correctly paired captured pixel with ``cap_sof`` whose coverage frame has had
no line error up to the coverage pixel it is paired with. The results of that
frame are valid again from pixel (0, 0). A line error before pixel 8 of
coverage line 8, the pixel that completes the window of result (0, 0),
therefore leaves its frame with no valid result, and a later one blocks the
rest of its frame. From a line error to the next ``cov_sof`` the pairing rule
is not specified, so PAIR_ERROR may or may not be set in that time.

Every frame action on the output side, the lifting of a block and the BLOCKED
status bit among them, is keyed to the frame markers that travel down the
pipeline with the valid of the window centre, never to ``cov_sof`` at the
input. A coverage line ends in cycle 519, so with L_cov at 11 the last words
of a frame, (R-1, 510) and (R-1, 511), leave after the next frame's
``cov_sof``. None of a spoiled frame's words may leave valid, and every word of
a correct next frame must.

Resets
------

Each clock domain has its own active-low reset pin. It clears a two-flop
synchronizer asynchronously and is released through it. The synchronizer's
output goes through one more flop, whose asynchronous inputs are tied
inactive, and that flop drives the reset of every other register of the domain. Both edges of the
domain's reset are then synchronous to its clock and timed like any other
path. The asynchronous assertion reaches the data input of that one flop only,
so no two registers can see it at different edges.

Counted in rising edges of the domain's clock:

* The logic works normally at the first edge after the reset pin falls and is
  in reset from the second. (If the pin falls within the synchronizer's clear
  to output delay of an edge, that edge also works normally and the reset
  starts one edge later.)
* It stays in reset for the first three edges after the pin rises and works
  normally from the fourth.

A reset pin must stay low across at least one rising edge of its clock. A
shorter pulse is still caught by the synchronizer, but its domain may then be
in reset for only two edges.

``rst_n`` (compute domain)
  Clears the pipeline valid bits, stream control, the pairing state, the
  tracker, every configuration and status register (to the values in the
  interface specification) and the register file's side of the register port.
  Pixels sampled from the first edge after ``rst_n`` falls up to the third
  edge after it rises are dropped, and results in flight are lost: ``res_valid``
  is low from the second edge after ``rst_n`` falls until the first result of a
  newly started frame. A frame whose ``cov_sof`` is
  dropped is not started. The SRAM contents, the 256-bit staging register and
  the coefficient registers are kept. The register port's front end takes the
  assertion of ``rst_n`` directly and its release through two ``reg_clk``
  edges. It raises no ``reg_ack`` in that time and drops the request in
  flight, and once the compute logic leaves reset it makes the held access
  again, so ``reg_ack`` comes from a performance after the reset. An access
  that a compute reset interrupts may be performed more than once.

``reg_rst_n`` (register-port domain)
  Clears the register-port front end only. ``reg_ack`` is low while the front
  end is in reset. An access in flight may or may not be performed, and it is
  performed again if the host still holds ``reg_req`` when the reset ends.
  Pixel processing and the configuration are not disturbed.

Neither port accepts a transfer while the logic behind it is in reset.

Memories
--------

Every SRAM sits behind a wrapper module, and every macro has a project model at
its pins with a whole-word write and unknown read data after a cycle without a
read. The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` OR a write
into the old word, and ``fakeram7_64x256`` has none, so they cannot serve.

The design has six macros:

========================  ===================  =========================================  ===========================================
Memory                    Macro                Word                                       Access
========================  ===================  =========================================  ===========================================
coverage line buffer 0    ``fakeram_256x128``  two columns x lines k-8 to k-5 x 10 bits   one read and one write every two pixels
                                               (80)
coverage line buffer 1    ``fakeram_256x128``  two columns x lines k-4 to k-1 x 10 bits   one read and one write every two pixels
                                               (80)
captured line buffer      ``fakeram_256x64``   two columns x (T, R) of the previous line  one read and one write every two pixels
transmitted kernel        ``fakeram7_64x256``  one focus setting, 15 coefficients (180)   one read at each coverage frame start
reflected kernel          ``fakeram7_64x256``  one focus setting, 15 coefficients (180)   one read at each coverage frame start
boundary table            ``fakeram7_64x256``  one context, eight half-planes (256)       one read each valid pixel
========================  ===================  =========================================  ===========================================

* The coverage line buffer is split over two macros of four lines each,
  ``u_coverage_window.u_line_buffer_0`` for lines k-8 to k-5 and
  ``u_coverage_window.u_line_buffer_1`` for lines k-4 to k-1, with the current
  line k arriving on the pins. A word holds two columns of four 10-bit pixels,
  80 of its 128 bits. The macros keep pixels 0 to 511 (columns -4 to 507) in
  pairs 0 to 255. Pixels 512 to 519 (columns 508 to 515) are kept in 640 flops
  beside them (8 columns x 8 lines x 10 bits), and the buffer schedule stops
  after pair 255. Each macro has one read and one write per word during a
  line, the read one pair ahead.
* The captured line buffer keeps columns -1 to 510 of the previous line (pairs
  0 to 255), and column 511 is kept in 20 flops beside it.
* The kernel bank has one macro per channel, ``u_kernel_bank.u_sram_t``
  (transmitted) and ``u_kernel_bank.u_sram_r`` (reflected), with one row per
  focus setting. A row holds K_X,g in bits 12g+11 to 12g for g from 0 to 14.
  Bits 255 to 180 are stored and read back but not used. Both macros are read
  once per frame, three edges after the edge that samples ``cov_sof``, at the
  row that FOCUS selects,
  into 360 coefficient registers. On the coefficient bus the transmitted
  kernel is bits 179 to 0 and the reflected kernel bits 359 to 180, with K_X,g
  at bit 12g of its half. The kernel macros' clock is gated while they are
  idle.
* The line buffers are never visible to the register port. The three table
  macros are written and read by the register port through the staging
  register, and STAGE_n holds row bits 32n+31 to 32n for each of them.
* The three table macros share one busy interval, from the edge that samples
  ``cov_sof`` to the L_cov-th edge after the edge that samples ``cov_eof``, both
  included. A table access that would reach its macro inside it is refused
  (see the interface specification, section Tables and frames).

Pipeline
--------

Edges are counted from the edge that samples a coverage pixel on the pins.
Every stage advances every cycle, so the latency is fixed. Register banks are
clock gated by the valid bit that travels with their data, through
``ddc_clock_gate`` cells, which is operand isolation as in "Datapath Synthesis
for Standard-Cell Design", section 5.1. The input registers are the exception:
their enable would come straight from a pin, so they load through an enable on
the free clock instead.

====  ==============================================  =====================================
Edge  Coverage path                                   Captured path (edge - D)
====  ==============================================  =====================================
1     input register
2     window column (line buffer read ahead)
3     pre-add to group sums; Sobel
4     kernel Booth rows and three 3:2 levels;
      context
5     seven more 3:2 levels                           input register
6     last 3:2 level and carry-propagate add (S);     neighbourhood registers
      boundary table read
7     gain Booth rows, bias and offset in             horizontal interpolation
      carry-save; table row registered
8     carry-propagate add, round and clip (REF)       vertical interpolation and rounding (A)
9     residual, half-plane partial products
10    half-plane sums and sign; tracker sums
11    result register
====  ==============================================  =====================================

So L_cov = 11, L_cap = 7 and D = 4. The renderer forms the group sums, the
kernel sum, the gain product and the rounded, clipped REF in edges 3 to 8, one
stage more than in the 7x7 design. Its kernel sum has one more 3:2 level for
the 81 taps, and its carry-save tree is cut twice, after three and after ten
levels, so that the kernel sum takes edges 4 to 6. The classifier's Sobel
gradient, context and boundary table read run alongside the renderer, and
their results are delayed until the residual of the same pixel is formed at
edge 9. The table is read at edge 6 rather than 5, which saves a 256-bit
register of the row.

Every arithmetic stage of the coverage path (edges 3 to 10) must use at least
70% of the 909 ps period after routing, and must close timing. Stages are
therefore merged rather than added. The 7x7 design measured 91 to 97% routed,
with +33.4 ps of setup slack (run R9). Transport registers may still be added
if the first placement needs them, within the limits of 15 and 13 cycles.

The delays that line the Sobel context and the tracker gradient up with the
residual of the same pixel are derived in the RTL from L_cov, L_cap and the
classifier depth, each as one named constant, and never copied as numbers.
Delays copied from the 7x7 design would pair the context and gradient of
pixel (r, c+1) with the residual of (r, c).

The tracker's last sum of a line is complete about L_cap cycles after the last
captured pixel, and the new fractions reach the aligner's weight registers
within the 15 cycles of blanking, before the first pixel of the next line that
has a result (column 0) reaches the horizontal interpolation.

Clocks and modes
----------------

=============  =============  ================================  =====================  ============================================
Clock          Port           Period                            Uncertainty            Domain
=============  =============  ================================  =====================  ============================================
``clk``        ``clk``        909 ps (``func``), 10 ns (shift)  setup 27 ps, hold 8    pixel logic, the six SRAMs, register file
``reg_clk``    ``reg_clk``    10 ns                             setup 300 ps, hold 8   register-port front end
=============  =============  ================================  =====================  ============================================

The two clocks are asynchronous. ``func`` runs both clocks at speed with
``scan_en`` at 0. ``shift`` covers scan shift and capture. Both clock pins then
take one 10 ns test clock, in phase at the pins, and ``scan_en`` is free, so
its paths to the scan flops and clock gates of both domains are timed with the
scan budget, and so are the paths between the domains. The shift constraints
give each pin a clock of that waveform with the uncertainty of the table and
leave the two related. The constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``. Crossings use a
four-phase request and acknowledge with two-flop synchronizers in each
direction, with address, data and read data held while their qualifier is
asserted. In ``func`` each crossing path is bounded by one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and released for hold.

Port budgets, from the mean clock arrival at the registers:

===================  ==============  ==============
Interface            Input delay     Output delay
===================  ==============  ==============
coverage             364 ps
captured             410 ps
result                               455 ps
register port        4 ns            4 ns
scan                 20% of period   20% of period
===================  ==============  ==============

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

Floorplan
---------

All ports are on the south (long) edge, west to east in the image bus order:
coverage, captured, ``clk`` and ``rst_n``, result, register port, scan. The die
is a 2:1 rectangle, with its utilization (standard cells, taps and macros over
the core, fill and decap excluded) at 54% on the routed, scan-inserted
database.

The first area estimate of the 9x9 design is a range, to be corrected at its
first synthesis. The lower end is the cell count first used for the area, the
upper end the sum of the units' estimates. The cell area uses 0.148 um2 a
synthesized cell, as in the 7x7 netlist, and scan flops, repair, hold buffers
and taps add about a quarter to it.

============================================  ===============  ===============
Item                                          Low              High
============================================  ===============  ===============
Synthesized cells                             35,000           41,000
Cell area (um2)                               5,200            6,100
Scan, repair, hold buffers and taps (um2)     1,300            1,500
Macros, 2 x 1,404 + 702 + 3 x 1,556 (um2)     8,178            8,178
Routed total (um2)                            14,700           15,800
Core at 54% (um2)                             27,100           29,300
Core, 2:1 (um)                                233 x 116        242 x 121
============================================  ===============  ===============

The first floorplan takes the upper end, and the outline is set from the
measured routed area at RTL freeze. The 7x7 outline (196.56 x 98.28 um) is
too small for six macros.

The macros are placed along the data flow:

* The two coverage line buffer macros stand side by side at the west edge,
  flush with the north edge, pins facing east into the window and renderer.
* The renderer fills the west half of the centre, with the two kernel macros
  on the north edge above it, pins facing the coefficient registers.
* The classifier and tracker fill the east half, with the boundary table on the
  north edge above the classifier, pins facing the 16 multipliers.
* The captured line buffer stands by the aligner, between the captured pins
  and the classifier, south of the centre, leaving a channel along the south
  edge for the pins.
* The result packer sits at the result pins, the register port in the
  south-east corner.
* Every macro has a halo and a lower-density band along its pin edge for the
  hold buffers that the SRAM inputs need at FF (about two ``BUFx2`` for each of
  roughly 1,140 timed inputs).

The SRAM pins are all on one vertical edge (M4), so macros are only mirrored,
never rotated.

Power grid: the stock M1 and M2 rails and M5 and M6 straps, joined to an M8 and
M9 mesh that the chip feeds. The SRAM supply pins are M4 stripes, so each of
the six macros gets its own grid of M5 straps with M4 to M5 and M5 to M6 vias.
Signals route on M7 and below. Static IR drop stays within 3% on VDD and VSS
with 2 mW for each line buffer macro and for the boundary table. The kernel
macros are the same macro type as the boundary table and are counted at 2 mW
too, because the sign-off figure is per macro type. The drop is checked in
particular where the two coverage macros stand side by side, the largest SRAM
load in one place.

Clock: ``clk`` enters at the middle of the south edge. The SRAM clock pins are
kept off the macro tree and hung on the register tree.

Test
----

Sixteen scan chains. Chains 0 to 14 hold the ``clk`` domain, balanced within
one flop, and chain 15 the ``reg_clk`` domain, so no chain crosses a domain and
no lockup latch is needed. Flops are swapped to scan flops after the floorplan
and stitched by location after global placement. The reset synchronizer flops,
the pair that brings ``rst_n`` into the ``reg_clk`` domain among them, are not
scanned. ``scan_en`` also drives the test enable of every clock gate.

SLVT cells are at most 35% of all cells.

Size
----

We planned about 50,000 placed cells. The 7x7 design placed 29,167 (run R11,
25,595 synthesized), so the kernel extent, the design's sizing parameter, was
raised to 9, the largest that the statement of work accepts. The 9x9 design
synthesizes to 31,640 cells (run R12) and places 36,712 (run R17), still well
short of the plan. The planned size is therefore corrected to about 37,000
placed cells. Per unit (synthesized with the hierarchy kept, run R12):

=======================  ======  ==========================================================
Unit                     Cells   Why not more
=======================  ======  ==========================================================
reference renderer       13,992  The fifteen products of a channel share one pre-add of the
                                 symmetric taps and one carry-save tree of Booth rows, so
                                 thirty 13 x 12 products cost about 9,000 cells rather than
                                 the 20,000 of separate multipliers.
classifier               6,738   Sixteen 8 x 11 products and the Sobel context.
alignment tracker        3,660   Four 32-bit sums in carry-save form.
coverage window          3,111   Mostly the 810 window flops and 640 edge-column flops.
register file            2,043   Configuration, status and the 256-bit staging register.
aligner                  1,532   Two bilinear interpolations with 5-bit weights.
kernel bank              745     360 coefficient flops.
the rest                 1,110   Stream control, result packer, register port.
=======================  ======  ==========================================================

Placement, the clock tree, hold repair and the scan swap add about 16% (R17).
Nothing is padded or cut to reach a count, so the difference to the 50,000 of
the statement of work stays open, with the measured figure.

Speed grade at 1.2 GHz
----------------------

A sensor tap of 1.2 Gpixel/s needs the slice at 833 ps. The grade
``ddc_slice_1200`` is the function of release 1.1 laid out again on all
layers at that period. Release 1.2 used the RTL of release 1.1 unchanged;
release 1.3 clocks some registers only on a change, in the grade's own copies
of two units (section Power of the 1.2 GHz grade). It is a drop-in for the
1.1 GHz slice, so it keeps:

* the die (233.28 x 116.64 um), the pins, their shapes and their order, and so
  the LEF, which comes out equal to the 1.1 GHz slice's;
* the six macros in their places and orientations;
* the 16 scan chains on the same scan ports, with every flop on a chain but
  the spares and the reset synchronizers;
* the 364 spare cells in their places and kinds, at SLVT instead of RVT,
  since a patch on x1 RVT spares would miss setup at 833 ps;
* both latencies in cycles, 7 captured and 11 coverage, because the
  rasterizer and the merger count cycles. In time they shrink to 5.83 ns and
  9.16 ns.

The module keeps the name ``ddc_slice``, so the chip instantiates either
grade the same way. Both grades share the constraint files, which take the
compute period from the grade.

===========  ===========  ==================================  ======================
Clock        Port         Period                              Uncertainty
===========  ===========  ==================================  ======================
``clk``      ``clk``      833 ps (``func``), 10 ns (shift)    setup 27 ps, hold 8
``reg_clk``  ``reg_clk``  10 ns                               setup 300 ps, hold 8
===========  ===========  ==================================  ======================

The image bus keeps its share of the period, so each budget is the 1.1 GHz
share of 833 ps, rounded up to the next ps:

===================  ====================  =====================
Interface            Input delay           Output delay
===================  ====================  =====================
coverage             40%, 333.2 -> 334 ps
captured             45%, 374.9 -> 375 ps
result                                     50%, 416.5 -> 417 ps
register port        4 ns                  4 ns
scan                 20% of period         20% of period
===================  ====================  =====================

Crossings and the asynchronous reset inputs are bounded by one compute
period, 833 ps. Each exception of the constraints was read again for 833 ps.
The crossing bound still only limits the wire delay into a synchronizer or
into data held under a synchronized qualifier, the reset bound still reaches
only the synchronizers, and the SRAM derate of 10% still stands for their
typical-only views. None of them depends on the period.

SLVT cells stay at most 35% of all cells, as for the 1.1 GHz grade. The
routed utilization is a result of the fixed die. It must stay within the
routed band of at most 58%, which leaves room for the hold buffers that a
faster threshold voltage costs.

Static IR drop stays within 3% on each rail, shared with the chip as for the
1.1 GHz grade: the block aims at about 1.8%, leaving 1.2% for the chip.
Power rises with the clock and with SLVT leakage. The plan estimated 38 mW
and 2.0% of drop, which would take 3.2% with the chip's 1.2%, so the grade's
grid is made denser where the drop peaks, at the north end of the coverage
macros. The grade measured 36.6 mW and a drop of 1.22% on VDD and 1.43% on
VSS with M8 straps at twice the density (run R28, averaged over the whole
workload run), so the block stays within its 1.8% and the chip keeps its
1.2%. Section Power of the 1.2 GHz grade gives the figures on a busy swath.

Power of the 1.2 GHz grade
--------------------------

Power is signed off on a busy swath, since a chip carries eight slices and
the supply and the drop are sized for the slices at work. The workload is the
testbench run ``+test=workload +rows=256``: the tables are loaded, then two
mask frames of 256 rows are sent back to back. Power and drop are averaged
over the frames alone, from the bench's ``frames_start_ns`` to its
``frames_end_ns``, and not over the table loading before them.

===========================  =====================================================
Item                         Value
===========================  =====================================================
Run                          ``+test=workload +rows=256``, within the watchdog
Window                       ``frames_start_ns`` to ``frames_end_ns``: 8,516 to
                             240,756 ns at 833 ps, 278,800 cycles
Busy share                   262,144 result words in 278,800 cycles, 94.0%
Corner                       typical (TT, 25 C), extracted wires, each Vt's own
                             Liberty
Activity                     simulated on the final netlist without cell delays
SRAM                         the kit's Liberty figures, plus 2 mW for each
                             instance of each macro type (12 mW for six)
Logic power                  sign-off's ``power_mw`` less its ``macro_power_mw``
===========================  =====================================================

The old figure averaged the whole run, 8.5 us of table loading and two frames
of 32 rows, which kept the pipeline busy on about 62% of the cycles. A swath
of 1,000 lines is busy on about 96% of its cycles, so the window of 256-row
frames stands for it within two points. The 1.1 GHz slice is measured the
same way over the same 278,800 cycles.

The SRAM figures are estimates. On the window the kit's views give 3.4 mW for
each of the four macros that the pixel stream reads or writes every cycle and
0.13 mW for each kernel-bank macro, which is read only while a kernel loads,
so the six take 13.9 mW by Liberty and 25.9 mW with the 12 mW that the limits
add. No layout change moves them, so the target is on logic power.

The target of release 1.3 is logic power at least 10% below that of the
release 1.2 layout (run R28) on the same window. Measured again on the busy
window (run R32), that layout spends 15.07 mW of logic power in 40.93 mW, so
the target is 13.57 mW or less. Glitches are not counted, since the activity
comes from a simulation without delays, and no saving is claimed from them.

The grade's own RTL (``rtl_1200/``) clocks some registers only when their
value changes. Release 1.1 gates every stage with its valid bit, but on a
mask the pixels and the gradient context repeat over the flat areas, so the
registers that hold them change on 4 to 7% of the edges that they receive.
A register whose input is another register's output gets a clock gate whose
enable is the stage's valid bit and a word compare of its input with its
output, so the enable settles early in the cycle:

======================================  ======  =====  =============================
Registers                               Flops   Gates  Word compared
======================================  ======  =====  =============================
window taps, columns -4 to +3           720     72     one 10-bit pixel
context line, edges 5 to 8              116     4      the 29-bit context
context at edge 9                       29      1      the 29-bit context
half-plane words, read and hold stages  512     16     one 32-bit half-plane word
plane offsets at edge 9                 128     8      one 16-bit offset
======================================  ======  =====  =============================

The newest window column keeps its gate on the valid bit alone, since its
input comes from the line buffers late in the cycle. Each new gate takes its
test enable from ``scan_en``, so every register shifts in scan mode. A
register loads exactly the values it loaded before, so the function is that
of release 1.1 cycle for cycle. ``make LEVEL=ddc_slice_1200
release-rtl-check`` proves it: release 1.1's RTL is synthesized and proved
against that RTL, and the grade's netlist is proved against it register by
register, with clock gates read as enables.

The drop rests on the same power. On the busy window release 1.2 drops 1.49%
on VDD and 1.45% on VSS, within the 1.8% that the block keeps of the 3%
limit. The 1.1 GHz slice drops 1.82% on VDD and 1.57% on VSS, 0.02 points
over its share, so its integration notes give 1.82% for the block and leave
the chip 1.18%.

Derivative with a 7x7 kernel
----------------------------

Systems whose focus kernels fit in 7x7 take the slice at a smaller size:
``ddc_slice_7x7`` is the function of release 1.1 with a 7x7 kernel, four SRAM
macros and its own outline at 909 ps (SS). It is a hard macro of its own, with
its own module name, configuration, limits, build folder and hand-off set,
and not a drop-in for the 9x9 slice. Everything in the sections above holds
for it, with the changes below. Clocks, modes, port names and widths, port
budgets, uncertainty, derates, corners, scan chains, clock gating, the SLVT
share, the layer rules and the 3% drop limit are those of the 1.1 GHz slice.

The derivative's changed modules are copies in ``rtl_7x7/`` with its own file
list, because release 1.1's ``rtl/`` fixes the window, the tree, the line
constants and the ID at 9, and the released layouts are synthesized afresh
from it. ``KERNEL_SIZE`` is a parameter of ``ddc_slice_7x7``, and only 7
elaborates. The derivative has no register clocked only on a change.

Streams and latency
^^^^^^^^^^^^^^^^^^^

The rasterizer renders a three-pixel apron round the tap. A coverage line has
518 pixels, for columns -3 to 514, and a coverage frame has R+6 lines, for
image rows -3 to R+2. Coverage line k holds image row k-3, and its pixel j is
column j-3. The last pixel of a coverage line is j = 517, in cycle 517 of its
line period, and lines still start at least 528 cycles apart. The captured
stream is that of the 9x9 slice (513 pixels a line, R+1 lines).

========================================  ==========
Figure                                    Value
========================================  ==========
L_cov, coverage pixel (r+3, c+3) to the   11 cycles
result word of captured pixel (r, c)
L_cap, captured pixel (r, c) to its       7 cycles
result word
D = L_cov - L_cap, the fixed skew         4 cycles
========================================  ==========

The pipeline table of the 9x9 slice holds edge for edge. Only the renderer's
kernel sum is shorter, with ten groups a channel, and it keeps the cuts after
the third and before the last 3:2 level. The three figures are fixed at the
derivative's first placed timing and are the same for every pixel.

Captured pixel (r, c) must be on ``cap_*`` exactly D cycles after coverage
pixel (r+3, c+3), which is pixel j = c+6 of coverage line k = r+6. So
``cap_sof`` comes with coverage line 5, D+5 cycles after that line's
``cov_sol``, and ``cap_eof`` comes D cycles after ``cov_eof``. With coverage
frames back to back, the captured line with ``cap_sof`` starts 6 x 528 cycles
after the start of the captured line with ``cap_eof``, so the minimum pause
between captured frames is five line periods. A pause of four puts ``cap_sof``
one line early, which is a pairing error.

Stream checks are those of release 1.1 with 518 for 520. A coverage line must
be exactly 518 pixels on consecutive cycles, ``cov_eof`` must fall on its
pixel 517, and an early line start (less than 528 cycles after the line start
before it) is a line error. A coverage pixel with k >= 5 and j >= 5 completes
the window of captured pixel (k-6, j-6) and is paired D cycles later. A line
error before pixel 6 of coverage line 6, the pixel that completes the window of
result (0, 0), leaves its frame with no valid result.

Function
^^^^^^^^

The window of captured pixel (r, c) holds C(r+i, c+j) for i and j from -3 to
3. The ten groups are those of the 9x9 table with M of 3 or less:

=====  =========  ======  =====  =========  ======
Group  (max,min)  Taps    Group  (max,min)  Taps
=====  =========  ======  =====  =========  ======
0      (0,0)      1       5      (2,2)      4
1      (1,0)      4       6      (3,0)      4
2      (1,1)      4       7      (3,1)      8
3      (2,0)      4       8      (3,2)      8
4      (2,1)      8       9      (3,3)      4
=====  =========  ======  =====  =========  ======

S_X is the sum over the ten groups of K_X,g x G_g. Its magnitude is at most
49 x 1023 x 2048 = 102,660,096, below 2^27, so it is a 28-bit signed value.
REF_X, the aligner, the residuals, the classifier, the tracker and the result
word are as in section Function.

Memories
^^^^^^^^

=====================  ===================  ==========================================  ===========================================
Memory                 Macro                Word                                        Access
=====================  ===================  ==========================================  ===========================================
coverage line buffer   ``fakeram_256x128``  two columns x lines k-6 to k-1 x 10 bits    one read and one write every two pixels
                                            (120)
captured line buffer   ``fakeram_256x64``   two columns x (T, R) of the previous line   one read and one write every two pixels
kernel bank            ``fakeram7_64x256``  one focus setting, both channels (240)      one read at each coverage frame start
boundary table         ``fakeram7_64x256``  one context, eight half-planes (256)        one read each valid pixel
=====================  ===================  ==========================================  ===========================================

* The coverage line buffer is one macro, ``u_coverage_window.u_line_buffer``.
  Six lines of two 10-bit columns are 120 of its 128 bits. It keeps pixels 0
  to 511 (columns -3 to 508) in pairs 0 to 255. The 518 pixels would need 259
  words, three more than the macro has, so pixels 512 to 517 (columns 509 to
  514) are kept in 360 flops beside it (6 columns x 6 lines x 10 bits), and
  the buffer schedule stops after pair 255.
* The captured line buffer is that of the 9x9 slice.
* The kernel bank is one macro, ``u_kernel_bank.u_sram``, with one row per
  focus setting for both channels. A row holds K_T,g in bits 12g+11 to 12g and
  K_R,g in bits 120+12g+11 to 120+12g, for g from 0 to 9. Bits 255 to 240 are
  stored and read back but not used. It is read three edges after the edge
  that samples ``cov_sof``, at the row that FOCUS selects, into 240
  coefficient registers, transmitted in bits 119 to 0 of the coefficient bus
  and reflected in bits 239 to 120.
* The kernel bank and the boundary table share the busy interval of the 9x9
  slice, from the edge that samples ``cov_sof`` to the 11th edge after the
  edge that samples ``cov_eof``. With coverage frames back to back the next
  ``cov_sof`` is sampled 11 edges after ``cov_eof``.

The register map differences and the ID are in the interface specification,
section Derivative with a 7x7 kernel.

Outline and size
^^^^^^^^^^^^^^^^

The die is a 2:1 rectangle of at most 20,000 um2 with every port on the south
edge, in the order of the 9x9 slice, sized so that the routed, scan-inserted
design is at 54%. The floorplan notes derive it from the derivative's
synthesis: 197.10 x 98.55 um (357 rows, 19,424 um2).

The derivative was estimated at 27,000 synthesized cells. It synthesizes to
26,140 (run R47) and places 30,403 with its 308 spare cells (run R46), so its
planned size is about 30,000 placed cells. Per unit, synthesized with the
hierarchy kept (27,120 cells in all):

=======================  ======  ==========================================
Unit                     Cells   Against the 9x9 slice
=======================  ======  ==========================================
reference renderer       10,048  Twenty products instead of thirty.
classifier               6,622   Unchanged but for the window's width.
alignment tracker        3,593   Unchanged.
coverage window          1,940   490 window flops and 360 edge-column flops.
register file            1,768   One kernel read bus instead of two.
aligner                  1,512   Unchanged.
kernel bank              501     240 coefficient flops.
the rest                 1,136   Stream control, result packer, register
                                 port.
=======================  ======  ==========================================

L_cov = 11, L_cap = 7 and D = 4 were fixed at the first placed timing (run
R46, +25.0 ps at placement), and the bench measures them on every pixel.

RTL freeze
----------

The RTL was first frozen at commit c7376fb, the last change to ``rtl/``, with
L_cov = 10 and L_cap = 7. The first full pass put the routed, scan-inserted
design at 53.0% in a die of 196.56 x 98.28 um (356 rows), which is the outline
we propose for the limits.

The second review of the plan (design review, findings 14 to 18) changed the
captured stream, a register and the reset distribution. An ECO on the routed
database cannot carry a new stream format, so the freeze was lifted for these
changes alone and set again at commit 72e5d31. L_cov, L_cap and the outline did
not change. Any later change to the function goes through an ECO with its own
patch and sign-off configuration.

The freeze at 72e5d31 was lifted for the change to a 9x9 kernel. The size
record (runs R1 and R11) showed 29,167 placed cells against about 50,000
planned, and the kernel extent is the sizing parameter. An ECO cannot carry a
new kernel extent, two more macros and a new coverage stream, so the change
goes through the RTL. The freeze is set again when the 9x9 design passes its
first full sign-off run, and the outline is set then from its measured routed
area.

The freeze is set again at commit 501e91e, the last change to ``rtl/``, with
L_cov = 11, L_cap = 7 and D = 4, fixed at the first placed timing (run R13,
+51.1 ps placed). Run R16, the first full sign-off run of the 9x9 design, gave
SIGNOFF PASS on it. The routed, scan-inserted design is at 53.7% in a die of
233.28 x 116.64 um (core 231.12 x 114.48 um, 424 rows), which is the outline
we propose for the limits.
