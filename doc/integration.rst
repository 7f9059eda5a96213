Integration notes
=================

``ddc_slice`` is a flat hard macro in ASAP7 with six SRAM macros, closed at
909 ps at SS (0.63 V, 100 C) with hold at FF. The image ASIC places eight of
them in a row, one per 512-column sensor tap, abutted on their west, east and
north edges, with the image bus along their south edges. Every figure is from
run R69, the record run of release 1.5.1 (sign-off on the layout of commit
ea6c6dd), unless another run is named. Release 1.5.2 adds tests only: its
layouts and hand-off set are those of release 1.5.1, file for file, so a
chip that holds 1.5.1 needs no change.

===================================  ===========================================
Figure (R69)                         Value
===================================  ===========================================
Setup, worst slack at SS             +24.9 ps (function), +870 ps (shift)
Hold, worst slack at FF              +9.5 ps (function and shift)
Throughput                           1 result word a cycle
Latency, coverage / captured         11 / 7 cycles, every pixel
Placed cells, utilization            37,267 cells (364 spares), 53.9%
Power on a busy swath                38.43 mW: logic 13.67, SRAM 24.76
                                     (estimate; see Power)
Static IR drop                       VDD 1.96% (13.7 mV), VSS 1.73% (12.1 mV)
                                     (estimate)
Port skew at SS on ``clk``           9.3 ps (limit 45.5 ps)
===================================  ===========================================

Release 1.5.1 on a chip that holds 1.1 or 1.5
---------------------------------------------

Releases 1.5 and 1.5.1 raise no ``reg_ack`` while the compute logic is in
reset, and time ``scan_en`` in the shift mode, where release 1.5.1 times the
``reg_clk`` domain with its own uncertainty. The register port needs a pair
of flops with an asynchronous set and clear in the ``reg_clk`` domain, which
no spare cell provides, so the slice is laid out again on all layers. For
the chip release 1.5.1 is a drop-in for releases 1.0.1, 1.1 and 1.5:

* The outline, the pins, the pin order, the abstract (LEF) and the register
  map, ID 0x0DDC0103 included, are those of releases 1.1 and 1.5.
* Every mask up to M7 changes, against releases 1.1 and 1.5 alike; M8,
  M9, V7 and V8 are those of release 1.5. The netlist, both timing models,
  both constraint files, the scan chains and the spare list are renewed in
  ``handoff/``. The
  spares stand at release 1.1's places in the same kinds, and all are free.
* Scan shift and capture need one 10 ns test clock on both clock pins
  (section Scan).
* The timing models carry ``scan_en``'s setup and hold against ``clk`` and
  ``reg_clk``, and ``rst_n``'s recovery against ``reg_clk``. The port budgets
  are unchanged, and the chip's timing must be run again with the new
  models.
* The chip's own share of the static drop is smaller than release 1.1 left
  it, so the chip's drop must be checked again against section Power.

Firmware needs no change. An access that a compute reset interrupts is
acknowledged only after it has been performed again once the reset ends
(section Resets), so every acknowledged write is in effect. Releases 1.1,
1.5 and 1.5.1 read the same ID, 0x0DDC0103, and report an early coverage line
start as a line error. Releases 1.0 and 1.0.1 read 0x0DDC0003 and let an
early line start pass, so firmware for them must keep the rasterizer's line
spacing checked by other means.

Outline and pins
----------------

The die is 233.28 x 116.64 um, with the core 1.08 um inside it on every side
(231.12 x 114.48 um, 424 rows of 0.27 um). Standard cells keep that 1.08 um
from every edge, so abutted slices need no channel between them. Signals use
M1 to M7 only, and M8 and M9 carry the supply mesh. The abstract obstructs
every metal layer over the whole outline apart from the pins, so the chip
routes nothing across the block.

All 231 ports are on the south edge, on M5, in the image bus order from west
to east. Within a group the ports keep the netlist order, least significant
bit first, and ``clk`` sits at the middle of the edge.

==================  =======================================================  =====  ===========
Group, west to      Ports                                                    Pins   Clock
east
==================  =======================================================  =====  ===========
coverage            ``cov_valid``, ``cov_sof``, ``cov_sol``, ``cov_eof``,    14     ``clk``
                    ``cov_pixel[9:0]``
captured            ``cap_valid``, ``cap_sof``, ``cap_sol``, ``cap_eof``,    24     ``clk``
                    ``cap_transmitted[9:0]``, ``cap_reflected[9:0]``
clock and reset     ``clk``, ``rst_n``                                       2
result              ``res_valid``, ``res_word[71:0]``                        73     ``clk``
register port       ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,  85     ``reg_clk``
                    ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
                    ``reg_rdata[31:0]``
scan                ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``       33     both
==================  =======================================================  =====  ===========

``pin_order.txt`` gives every port on one line, west to east, with its name,
edge, layer and x position in um. The meaning of each port and the result word
are in the interface specification (sections Ports and Result word).

Streams
-------

Both inputs are valid-only streams with no back-pressure, and every marker
(``sof``, ``sol``, ``eof``) comes with a valid pixel. One frame is one swath of
R result lines of 512 words.

===============  ================  ==================  ====================  ===============
Stream           Apron             Line                Frame                 Source
===============  ================  ==================  ====================  ===============
coverage         four pixels       520 pixels,         R+8 lines,            rasterizer
                 on every side     columns -4 to 515   rows -4 to R+3
captured         one pixel, west   513 pixels,         R+1 lines,            sensor
                 and north         columns -1 to 511   rows -1 to R-1        interface
result           none              512 words           R lines               block
===============  ================  ==================  ====================  ===============

* Column -1 of the captured stream is the last column of the neighbouring tap
  to the west, and row -1 is the sensor line before the swath. Apron pixels
  give no result word.
* Coverage pixel (r, c) must be the mask coverage of the square centred half
  a pixel up and to the left of captured pixel (r, c). The aligner's nominal
  fractions of 16 assume this.
* The pixels of a line come on consecutive cycles, and lines start every 528
  cycles. A coverage line must never start less than 528 cycles after the one
  before, the first line of a frame included. Release 1.1 reports a line that
  starts early as a line error (see Stream errors); release 1.0.1 does not.

The captured stream is tied to the coverage stream by a fixed skew of D = 4
cycles. Captured pixel (r, c), apron included, must be on ``cap_*`` exactly D
cycles after coverage pixel (r+4, c+4), the last pixel of its window, was on
``cov_*``. So ``cap_sof`` comes with coverage line 7, D+7 cycles after that
line's ``cov_sol``, and ``cap_eof`` comes D cycles after ``cov_eof``.

With coverage frames back to back, this leaves the captured stream a pause of
seven line periods between frames, in which the coverage stream sends the
first seven lines of the next frame. Seven line periods is therefore the
minimum. A pause of six puts ``cap_sof`` one line early, which is a pairing
error. Against the 7x7 design (ID 0x0DDC0002), the coverage apron has grown to
four pixels and the minimum pause to seven line periods from five, so a
rasterizer or sensor interface built for that design must be changed. ID
bits 7:0 read 3 for this format, and bits 15:8 give the revision (0 in
releases 1.0 and 1.0.1, 1 in release 1.1).

A pixel is on the pins in cycle t when the ``clk`` edge that ends cycle t
samples it, and its result word is on the output pins in cycle t+L.

=========  ==================================================  ========  =========
Latency    From                                                Cycles    Limit
=========  ==================================================  ========  =========
L_cov      coverage pixel (r+4, c+4) to result word (r, c)     11        15
L_cap      captured pixel (r, c) to result word (r, c)         7         13
D          L_cov - L_cap                                       4
=========  ==================================================  ========  =========

Both latencies are the same for every pixel and are fixed at RTL freeze. The
bench measured them on every pixel in run R69. Note that the last two words of
a frame, (R-1, 510) and (R-1, 511), leave after the next frame's ``cov_sof``
when frames are back to back.

Stream errors
^^^^^^^^^^^^^

The block checks both streams and reports two kinds of error in sticky bits of
STATUS. A sticky bit stays set until the host writes 1 to it.

=====  ===============  ======================================================
Bit    Name             Set by
=====  ===============  ======================================================
0      PAIR_ERROR       any cycle that breaks the pairing of the two streams
                        (a missing or extra captured pixel, a marker that
                        differs, a gap in either stream inside the paired area,
                        a ``cap_sof`` with no coverage frame)
2      LINE_ERROR       a coverage line that is not exactly 520 pixels on
                        consecutive cycles, a ``cov_eof`` off its 520th pixel,
                        or (release 1.1) a line start fewer than 528 cycles
                        after the previous one
9      BLOCKED          read only, set while results are blocked
=====  ===============  ======================================================

* A line error in cycle n spoils its coverage frame and blocks the results of
  every captured pixel from cycle n+D on. A pairing error blocks the results
  from the pixel of the cycle that broke the rule.
* While the results are blocked, ``res_valid`` stays low and ``res_word`` is
  zero.
* The block is lifted only by a correctly paired ``cap_sof`` whose coverage
  frame has had no line error up to the pixel it pairs with. That frame's
  results are valid from pixel (0, 0).
* A new ``cov_sof`` never lifts the block. The spoiled frame's last words,
  which leave after the next ``cov_sof``, stay invalid, and every word of a
  correct next frame is valid (design review, finding K1).
* A line error before pixel 8 of coverage line 8 leaves its frame with no valid
  result.
* A line start is a ``cov_sof``, or a ``cov_sol`` inside a frame. An early
  ``cov_sol`` spoils its own frame. An early ``cov_sof`` is an error of the
  frame before it, like every error in the cycle of a ``cov_sof``: it sets
  LINE_ERROR and BLOCKED, but the frame it starts is clean, and that frame's
  ``cap_sof`` lifts the block.
* From a line error to the next ``cov_sof`` the pairing rule is not specified,
  so PAIR_ERROR may or may not be set in that time.

The full rules are in the specification (section Stream checks).

Clocks and resets
-----------------

==============  ========================  ==================  =====================================
Clock           Function mode (``func``)  Shift (``shift``)   Domain
==============  ========================  ==================  =====================================
``clk``         909 ps                    10 ns               pixel logic, register file, six SRAMs
``reg_clk``     10 ns                     10 ns               register-port front end
==============  ========================  ==================  =====================================

The two clocks are asynchronous, and the block synchronizes every crossing
itself. ``scan_en`` is held at 0 in function mode. In scan shift and capture
both clock pins take one 10 ns test clock (section Scan). ``clk``
enters at the middle of the south edge and ``reg_clk`` with the register port
in the east half. The port budgets that the block was closed to count from the
mean clock arrival at its registers:

===================  ==============  ==============
Interface            Input delay     Output delay
===================  ==============  ==============
coverage             364 ps
captured             410 ps
result                               455 ps
register port        4 ns            4 ns
scan                 20% of period   20% of period
===================  ==============  ==============

Every input was driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. The arrivals at the register clock pins, from the clock pin of the
block, were measured by the final stage of the layout of run R68 on its own
extraction (clocking notes, section Measurement):

===========  ======  ==========  =========  ==========  ====================
Clock        Corner  Early (ps)  Mean (ps)  Late (ps)   SRAM clock pins from
                                                        the mean (ps)
===========  ======  ==========  =========  ==========  ====================
``clk``      SS      191.4       218.1      251.0       -2.1 to 1.9
``clk``      FF      107.7       123.9      141.8       0.8 to 4.4
``reg_clk``  SS      63.8        71.1       78.1
``reg_clk``  FF      36.8        40.7       44.6
===========  ======  ==========  =========  ==========  ====================

The timing models carry the insertion delays as clock tree path arcs on
``clk`` and ``reg_clk``, so the chip's tree builder can balance to the
registers inside the block. The port budgets hold when the chip's registers on
these interfaces are clocked at the block's register mean.

Resets
^^^^^^

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, one for each clock
domain. Each is released through a two-flop synchronizer and one retiming
flop, so both edges of the reset reach the domain's logic in step with its
clock. Counted in rising edges of the domain's clock:

* The logic works normally at the first edge after the pin falls and is in
  reset from the second. If the pin falls within the synchronizer's clear to
  output delay of an edge, the reset starts one edge later.
* The logic stays in reset for the first three edges after the pin rises and
  works normally from the fourth.
* The pin must stay low across at least one rising edge. A shorter pulse is
  still caught, but the domain may then be in reset for only two edges.
* The clock must run while its reset is asserted.

=============  ===============================================  ==========================================
Reset          Clears                                           Keeps
=============  ===============================================  ==========================================
``rst_n``      pipeline valid bits, stream control, pairing     SRAM contents, the 256-bit staging
               state, tracker, every configuration and status   register, the coefficient registers
               register (to its reset value), the register
               file side of the register port
``reg_rst_n``  the register-port front end                      pixel processing and configuration
=============  ===============================================  ==========================================

Neither port accepts a transfer while the logic behind it is in reset.

* With ``rst_n`` alone, pixels sampled from the first edge after the pin falls
  to the third edge after it rises are dropped, and results in flight are lost.
  ``res_valid`` is low from the second edge after the fall until the first
  result of a newly started frame. A frame whose ``cov_sof`` is dropped is not
  started, and its captured pixels set PAIR_ERROR. The register-port front
  end sees the assertion of ``rst_n`` at once and its release at the second
  ``reg_clk`` edge after the pin rises. An access that it holds is performed
  once the compute logic leaves reset, and ``reg_ack`` rises only after that
  performance. The access may be
  performed more than once, and a table write performed again writes the same
  row from the same staging words.
* With ``reg_rst_n`` alone, ``reg_ack`` is low while the front end is in
  reset. An access in flight may or may not be performed, and it is performed
  again if the host still holds ``reg_req`` when the reset ends. A request in
  the first cycle after the reset ends is taken from the fourth ``reg_clk``
  edge.
* The register port raises no ``reg_ack`` while either domain's logic is in
  reset.

At power-up both resets must be asserted together, with both clocks running,
and neither may be released before two rising edges of each clock have passed.
Every register of the crossing is then cleared before either domain starts.
Later, each reset may be asserted alone.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid and holds
all four until it sees ``reg_ack``. The block performs the access in the
``clk`` domain and raises ``reg_ack``, with ``reg_rdata`` valid while
``reg_ack`` is high. The host then lowers ``reg_req``, the block lowers
``reg_ack``, and the next access may start. One access is in flight at a time,
and an access takes about ten ``reg_clk`` cycles, most of them in the
synchronizers. ``reg_rdata`` is zero while ``reg_ack`` is low. The register map
is in the interface specification (section Register map).

Configuration registers can be written at any time. Each pixel uses either the
old or the new value, and which pixel first uses the new value is not
specified. Except for FOCUS and FRACTION_INIT, every pixel whose result leaves
after ``reg_ack`` rises uses the new value. FOCUS applies from the next
``cov_sof`` sampled after ``reg_ack`` rises, and FRACTION_INIT from the next
``cap_sof``. FOCUS is read three edges after the edge that samples ``cov_sof``
and FRACTION_INIT when ``cap_sof`` is sampled. The transmitted and reflected
channels have opposite contrast against coverage, so TRACK_STEP_T and
TRACK_STEP_R are set with opposite signs.

The two kernel macros and the boundary table are reached through eight staging
words (STAGE_0 to STAGE_7) and the TABLE register. A row is written by writing
the staging words and then TABLE with the row, the table (0 transmitted kernel,
1 reflected kernel, 2 boundary table) and direction 1. A row is read with
direction 0, after which the staging words hold it.

All three tables share one busy interval, from the edge that samples
``cov_sof`` to the 11th edge after the edge that samples ``cov_eof``, both
included. STATUS bit 8 (TABLES_BUSY) is set through it. A table access whose
SRAM access falls in the interval is refused. The row and the staging words are
then unchanged, STATUS bit 1 (TABLE_REFUSED) is set and the access is
acknowledged as usual. With coverage frames back to back the next ``cov_sof``
is sampled 9 edges after ``cov_eof``, inside the interval, so the tables can
be written only while the coverage stream pauses between frames. A host that
loads tables must check TABLE_REFUSED after each table access. A compute reset
clears TABLE_REFUSED, so a table access that a compute reset may have followed
before STATUS was read is made again. The exact
rules, the collisions with the kernel load among them, are in the interface
specification (sections Tables and frames, and Collisions).

Scan
----

==========  ===========  ========================  ================================
Chain       Clock        Flops                     Ports
==========  ===========  ========================  ================================
0 to 14     ``clk``      426 or 427 each           ``scan_in[n]``, ``scan_out[n]``
15          ``reg_clk``  85                        ``scan_in[15]``, ``scan_out[15]``
==========  ===========  ========================  ================================

* Every chain stays in one clock domain, so no chain needs a lockup latch.
* ``scan_en`` at 1 shifts the chains. It also drives the test enable of every
  clock gate, so every register is clocked in shift. In function mode
  ``scan_en`` must be held at 0.
* In shift and capture, ``clk`` and ``reg_clk`` must take one 10 ns test
  clock, in phase at the pins. The shift mode's constraints give each pin a
  clock of that waveform with its own uncertainty (setup 27 ps on ``clk`` and
  300 ps on ``reg_clk``, hold 8 ps on both) and leave the two related, so
  the paths between the domains are timed in one period and meet hold for a
  capture pulse on both clocks at once. Each chain's ports have the scan
  budget against the chain's clock, and ``scan_en`` against ``clk``, into the
  registers of both domains. The hand-off timing models carry ``scan_en``'s
  setup and hold against ``clk`` and ``reg_clk``.
* The scan flops have only an inverted output, so every stage inverts, and
  buffers or inverters added by repair can change that on a stage.
  ``scan_chains.txt`` lists each chain in shift order from ``scan_in[n]``, one
  line a stage, with the flop and whether the stage inverts. The last line of
  each chain is its ``scan_out`` port. Test patterns must take the polarity of
  every stage from that file.
* The eight reset synchronizer flops (three in each domain, and the pair
  that brings ``rst_n`` into the register port's front end) and the spare
  flops are not on a chain.

Spare cells
-----------

The block holds 364 spare cells for metal-only changes, in 26 clusters of 14
spread over the core on a 21.6 x 22.9 um grid, with at least one cluster in
each unit's region (Floorplan of ddc_slice, section Spare cells). A cluster
has two NAND2x1, two NOR2x1, three INVx1, two BUFx2, two AO22x1, one TIEHIx1,
one DFFHQNx1 whose clock pin is on a leaf of the ``clk`` tree, and the
TIELOx1 that holds every other spare input of the cluster low. Every spare
output is open. The cells are named ``spare_NN_KIND_K`` (NN the cluster) and
``handoff/spare_cells.txt`` lists each with its master, place and state. They
are on no scan chain. All of them are free, and the spare flops hold no
state that any output sees.

To use a spare, cut its input from ``spare_NN_low``, connect its inputs and
output in metal, and run the router's incremental mode on the changed nets
only. The spare gates are marked do-not-touch in the database, so a repair
step started on it will not size or remove them.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide. The mesh stops short of
the outline, so abutted slices do not share their meshes, and each slice is fed
from the chip's bumps above it. The block's drop was computed with the chip's
flip-chip bumps assumed at these points:

======  =============  ===================================================  ==============
Rail    Bumps          x (um)                                               y (um)
======  =============  ===================================================  ==============
VDD     6 a row, 12    9.68 + 43.2k, k = 0 to 5 (9.68 to 225.68)            34.32, 82.32
VSS     5 a row, 10    28.68 + 43.2k, k = 0 to 4 (28.68 to 201.48)          34.32, 82.32
======  =============  ===================================================  ==============

The two rows are 48 um apart and centred on the block's height. Each bump is
modelled as its 16 um pad on the M9 strap under it, that is, five feed points
on the strap from y - 8 um to y + 8 um.

The specification takes power over a busy swath: two frames of 256 rows,
averaged over the frames alone (section Power of the 1.2 GHz grade). Over
that window, busy on 94% of its cycles, the slice spends 38.43 mW at TT in
run R69 (clock network 3.58, flops 6.80, logic 3.29, SRAMs 24.76), and with
these feed points the static drop is 1.96% (13.7 mV) on VDD and 1.73%
(12.1 mV) on VSS. The worst drop on both rails is at a clock buffer of the
``clk`` tree at (170.2, 45.1) um, east of the middle. The 3% limit on each
rail is divided between the levels, because their drops add. The block was
given about 1.8% of it, and its VDD figure is 0.16 points over that share,
so a chip built with this slice must keep its own drop from the supply to
the feed points within 1.04% on VDD and 1.27% on VSS. Bumps placed elsewhere
change the block's figure, which must then be computed again with the
chip's feed points.

The figures are estimates. The kit's SRAM power views are typical only, so
the specification assumes 2 mW for each of the six macros. The kernel macros
are read once a frame, and the statement of work assumes only 0.2 mW for the
kernel bank. They are the same macro type as the boundary table, though, and
are counted at its 2 mW. Static drop only grows with load, so the figure
covers their real load.

Estimates
---------

Besides the power figures, every timing figure that passes through an SRAM is
an estimate. The kit's SRAM timing views are typical only, so the SRAM cells
carry a 10% derate (0.90 early, 1.10 late) against the 5% of the standard
cells and the wires.

Hand-off set
------------

``make views`` writes the hand-off set from the final database into
``build/layout/handoff/``, emptying the folder first. ``contents.txt`` lists
each file with its size, contents and how it was made. The repository keeps
the release's copy of every file but the GDS and the SPEF in ``handoff/``,
each with a first line saying that ``make views`` generated it. Every
sign-off run checks that these equal the ones just built, so the committed set
always belongs to the layout that was signed off. ``make handoff-update``
renews them after a layout change.

==========================  =======================================  ===============================================
File                        Contents                                 Made by
==========================  =======================================  ===============================================
``ddc_slice.gds``           layout with the standard cells merged    copy of the final stage's GDS (built only)
                            in, the six SRAMs as empty cells named
                            after their macros (the kit has only
                            abstracts of them)
``ddc_slice.lef``           abstract: outline, signal pins,          ``write_abstract_lef -bloat_occupied_layers``
                            obstructions, supply pins on M9          on the final database
``ddc_slice_ss.lib``        timing model at SS, function mode with   ``write_timing_model``, one corner a session,
                            ``scan_en`` free, with the block's       then ``scripts/derate_model.py``
                            derates
``ddc_slice_ff.lib``        timing model at FF, function mode with   ``write_timing_model``, one corner a session,
                            ``scan_en`` free, with the block's       then ``scripts/derate_model.py``
                            derates
``ddc_slice.v``             scan-inserted netlist, without fill,     copy of the final stage's netlist
                            taps and end caps
``ddc_slice.spef``          extracted parasitics                     copy of the final stage's extraction (built
                                                                     only)
``ddc_slice_func.sdc``      function-mode constraints                ``write_sdc`` after the mode's constraints
``ddc_slice_shift.sdc``     shift-mode constraints, a related 10 ns  ``write_sdc`` after the mode's constraints
                            clock on each clock pin
``pin_order.txt``           every port: name, edge, layer, x (um)    pin shapes of the final database
``scan_chains.txt``         chains in shift order, with polarity     copy of the placement stage's chain list
``spare_cells.txt``         every spare cell: name, master, x, y     spare instances of the final database
                            (um), orientation
==========================  =======================================  ===============================================

Each timing model is written in a session of its own with only that corner's
libraries loaded. With both corners in one session the fast model would take
the slow clock-to-output and hide hold misses at the chip level. The
parasitics are read before the constraints, so that the port delays are
placed at the mean clock arrival of the extracted trees. The function-mode
constraints are read without their ``set_driving_cell`` lines, because the
model would otherwise count the clock port's driving cell into every arc and
make hold look better than flat timing does.

The two SDC files are written in a session with both corners and the SPEF,
after the mode's constraints are read with the clock trees built. They differ
from the constraints of the project in three ways:

* The project's constraints place the port delays at the mean clock arrival
  through a procedure of the sign-off installation, which they source. The
  written files hold the resolved delays, each against a reference pin
  (``-reference_pin``, the register clock pin nearest the mean arrival), and
  source nothing.
* ``set_driving_cell`` names its cell without ``-library``, so that the cell
  is found by name at each corner.
* They name pins inside the block, so they serve to time the block's own
  netlist and SPEF, not the chip top.

A fresh session without the sign-off installation reads each written file back
and must find the same slacks at SS and FF as the project's constraints gave.
It did, on 2,582 endpoint slacks in function mode and 2,533 in shift (run
R68).

The view check (``make view-check``, one of the project's own checks) reads
the hand-off set and fails unless every port appears exactly once in the LEF,
both Liberty models, the netlist's port list and ``pin_order.txt``, with one
direction, all on the south edge and in the same west-to-east order. It
passes with 231 ports (run R70). On a copy of ``pin_order.txt`` with ``cov_valid`` and
``cov_sof`` swapped it fails on the west-to-east order.

Timing models against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model writer applies the constraints' derates to the input setup and hold
checks, but writes the clock-to-output and clock tree delays as if no derate
were set. Left as written, the models read about 5% short of flat timing on
every output at both corners (run R18). After the writer,
``scripts/derate_model.py`` therefore corrects each model in two steps:

* It scales the clock-to-output and clock tree tables by the function-mode
  derates (1.05 late, 0.95 early). Flat timing of the outputs with derates
  equals the writer's figures times these factors within 0.01 ps.
* It reads every port arc of the model at the flat run's slews and load, and
  moves the arc's whole table so that it lies at least 1 ps beyond flat timing
  of the same port, edge and corner. A max arc (setup, hold, recovery and the
  late clock-to-output) goes up, and the early clock-to-output goes down.

Flat timing is the final database with its SPEF and the function-mode
constraints, one corner a session (``scripts/port_timing.tcl``). Both sides
free ``scan_en`` from its case analysis, each of its delays bounding its own
clock's registers, so the models carry its setup and hold against ``clk``
and ``reg_clk``. Input arcs
are put in the model's terms, with no uncertainty and no drive delay on the
clock port. Output arcs are read at the constraints' 5 fF plus the model
pin's own capacitance, as the chip's timing reads them.

``make port-timing-check``, one of the project's own checks, repeats the
comparison on the hand-off models and fails on any arc that is optimistic at
any port, edge and corner, on an arc that only one side has, and on a file it
cannot read. On the writer's own models of the same layout it fails with 1,402
optimistic arcs. The figures below are from run R68, in ps. Model and flat
are the worst over the interface's ports, and the margin is the least over its
ports and edges:

=====================================  ========  ========  ========  ========  ========  ========
Interface, arc                         SS model  SS flat   SS marg.  FF model  FF flat   FF marg.
=====================================  ========  ========  ========  ========  ========  ========
coverage in, setup                     191.7     190.7     1.0       117.6     116.6     1.0
coverage in, hold                      147.2     146.2     1.0       86.0      85.0      1.0
captured in, setup                     121.1     120.1     1.0       62.4      61.4      1.0
captured in, hold                      140.9     139.9     1.0       92.3      91.3      1.0
result out, clock to output, max       476.0     475.0     1.0       243.9     242.9     1.0
result out, clock to output, min       315.1     316.1     1.0       170.6     171.6     1.0
register in, setup                     312.6     311.6     1.0       139.4     138.4     1.0
register in, hold                      15.8      14.8      1.0       16.0      15.0      1.0
register out, clock to output, max     492.4     491.4     1.0       241.7     240.7     1.0
register out, clock to output, min     230.3     231.3     1.0       116.1     117.1     1.0
scan in and scan_en, setup             1256.0    1255.0    1.0       621.0     620.0     1.0
scan in and scan_en, hold              144.5     143.5     1.0       91.7      90.7      1.0
scan out, clock to output, max         627.0     626.0     1.0       324.9     323.9     1.0
scan out, clock to output, min         226.5     227.5     1.0       122.8     123.8     1.0
resets, recovery                       -12.4     -13.4     1.0       -11.7     -12.8     1.0
=====================================  ========  ========  ========  ========  ========  ========

``scan_en``'s setup arc at SS is longer than the function clock's period.
The function mode holds ``scan_en`` at 0, so the chip's function-mode timing
must hold it constant too, and times it only in its test modes.

The chip can time the block with these models as they are. They already hold
the block's own 5% derates, so the chip must not derate the block's instance
again, and needs to add nothing to its arcs. Clock uncertainty stays the
chip's to set. Away from the constraints' slews and 5 fF the tables keep the
writer's shape, derated, and are checked only at that point. The clock tree
tables are derated too, but no flat figure is compared with them. The resets
have no hold arc on either side, since flat timing gives them a false path
for hold.


The 1.2 GHz grade
-----------------

``ddc_slice_1200`` is the function of the 1.1 GHz slice laid out again for a
1.2 Gpixel/s sensor tap, at 833 ps. It is a drop-in for the 1.1 GHz slice:
the module is still ``ddc_slice``, and the die, the ports, the pins and their
order, the scan ports and the latencies in cycles (coverage 11, captured 7)
are the same. Its LEF equals the 1.1 GHz slice's byte for byte, so the chip
floorplan does not change. Its hand-off set is kept in
``handoff/ddc_slice_1200/`` under the same file names, built into
``build/ddc_slice_1200/layout/handoff/``. Figures are from run R69, the
record run of release 1.5.1's layout of the grade, unless another run is
named.

===================================  ===========================================
Figure (R69)                         Value
===================================  ===========================================
Clock                                833 ps (function), 10 ns (shift)
Setup, worst slack at SS             +24.7 ps (function), +772 ps (shift)
Hold, worst slack at FF              +9.1 ps (function), +8.9 ps (shift)
Latency, coverage / captured         11 / 7 cycles, every pixel (9.16 / 5.83 ns)
Placed cells, utilization            40,035 cells (364 spares), 55.1%
SLVT share                           7.5% (3,017 of 40,035 cells)
Power on a busy swath                38.66 mW: logic 12.77, SRAM 25.89
                                     (estimate)
Static IR drop                       VDD 1.31% (9.1 mV), VSS 1.29% (9.1 mV)
                                     (estimate)
===================================  ===========================================

What differs from the 1.1 GHz slice:

* Timing. Port budgets scale with the period: coverage inputs 334 ps,
  captured inputs 375 ps, results 417 ps, the register port 4 ns as before,
  and crossings bounded by 833 ps. Use the grade's own timing models. They
  are written and derated as for the 1.1 GHz slice, and the port timing
  check found all 1,830 arcs at SS and FF 1.00 ps or more beyond flat timing:

  ===========================  ========  ========  ========  ========
  Interface, arc               SS model  SS flat   FF model  FF flat
  ===========================  ========  ========  ========  ========
  coverage in, setup           188.3     187.2     117.9     116.9
  coverage in, hold            127.1     126.1     84.9      83.9
  captured in, setup           116.3     115.3     62.8      61.8
  captured in, hold            143.3     142.3     86.3      85.3
  result out, max              464.7     463.7     239.2     238.2
  result out, min              314.6     315.6     168.4     169.4
  register in, setup           451.0     450.0     215.3     214.3
  register in, hold            12.4      11.4      15.2      14.2
  register out, max            494.2     493.1     241.6     240.6
  register out, min            225.3     226.3     113.1     114.1
  ===========================  ========  ========  ========  ========

* Clock insertion. The final stage measures the mean arrival at the
  registers of ``clk`` at 204.1 ps at SS (174.0 to 237.4) and 117.4 ps at
  FF, and that of ``reg_clk`` at 67.7 ps at SS. The tree's leaves aim at a
  slower slew than the 1.1 GHz slice's, and the timing models carry the
  insertion. The SRAM clock pins lie 7.8 ps before to 11.3 ps after the mean
  at SS.
* Power and drop. On a busy swath (two frames of 256 rows, 94% of the
  cycles busy) the grade spends 38.66 mW at TT, against 38.88 mW for
  release 1.3's layout, 40.93 mW for release 1.2's and 38.43 mW for the
  1.1 GHz slice:

  ================================  ==========  ==========  ==========
  Component (mW)                    R69         R38         R28
  ================================  ==========  ==========  ==========
  clock network                     3.11        3.33        3.88
  flops                             5.83        5.82        7.51
  logic                             3.83        3.83        3.69
  SRAM, kit's views                 13.89       13.90       13.85
  SRAM, assumed (2 mW a macro)      12.00       12.00       12.00
  total                             38.66       38.88       40.93
  ================================  ==========  ==========  ==========

  The logic saving comes from registers that are clocked only when they
  change and from a tree with fewer buffers (specification, section Power
  of the 1.2 GHz grade). With the M8 straps at 10.8 um instead of 21.6 um
  and the same bumps as in section Power, the static drop is 1.31% (9.1 mV)
  on VDD, at the aligner, and 1.29% (9.1 mV) on VSS, at the north end of the
  western coverage macro. The grade is within the block's share of about
  1.8% of the 3%.
  Without the denser M8 the grade read 1.91% (run R27, whole-run window).
* Threshold voltage. 7.5% of the cells are SLVT (6.3% in the 1.1 GHz
  slice), which raises leakage at SS.
* Scan. The 16 chains keep their ports, their clocks and their lengths:
  chains 0 to 3 hold 427 flops, chains 4 to 14 hold 426 and chain 15 holds
  85. Take every chain's order and polarity from the grade's
  ``scan_chains.txt``. Only the eight reset synchronizer flops and the spare
  flops are on no chain.
* Spares. The 364 spares stand in the places of the 1.1 GHz slice's spare
  list, in the same kinds, at SLVT (``..._ASAP7_75t_SL``), and all of them
  are free. The grade's ``spare_cells.txt`` lists them.
* ID. The grade reads the ID of the 1.1 GHz slice (0x0DDC0103). Its RTL clocks
  some registers only when they change but loads the same values in the
  same cycles, so firmware cannot tell the grades apart by behaviour at the
  pins, and does not need to.

The 7x7 derivative
------------------

``ddc_slice_7x7`` is the function of the 1.1 GHz slice with a 7x7 kernel and four
SRAM macros, for systems whose focus kernels fit in 7x7. It is a hard macro
of its own and not a drop-in for ``ddc_slice``: the module is
``ddc_slice_7x7``, the die is 197.10 x 98.55 um, and the coverage stream has
a three-pixel apron. The ports, their names, widths and west-to-east order,
the clocks, the port budgets, the register port protocol and the scan ports
are those of the 1.1 GHz slice. Its hand-off set is in
``handoff/ddc_slice_7x7/`` under the module's name, built into
``build/ddc_slice_7x7/layout/handoff/``. Figures are from run R69, the
record run of release 1.5.1's layout of the derivative, unless another run is
named.

===================================  ===========================================
Figure (R69)                         Value
===================================  ===========================================
Die                                  197.10 x 98.55 um (19,424 um2), pins south
Setup, worst slack at SS             +31.2 ps (function), +893 ps (shift)
Hold, worst slack at FF              +9.3 ps (function and shift)
Throughput                           1 result word a cycle
Latency, coverage / captured         11 / 7 cycles, every pixel; D = 4
Placed cells, utilization            30,430 cells (308 spares), 54.1%
SLVT share                           4.6% (1,401 of 30,430 cells)
Power on a busy swath                29.04 mW: logic 11.53, SRAM 17.50
                                     (estimate)
Static IR drop                       VDD 0.89% (6.2 mV), VSS 0.97% (6.8 mV)
                                     (estimate)
Port skew at SS on ``clk``           10.9 ps
===================================  ===========================================

Streams. A coverage line has 518 pixels (columns -3 to 514) and a coverage
frame R+6 lines (rows -3 to R+2). Captured pixel (r, c) must be on
``cap_*`` exactly D = 4 cycles after coverage pixel (r+3, c+3), so
``cap_sof`` comes with coverage line 5, 9 cycles after that line's
``cov_sol``. The captured stream is that of the 9x9 slice, and lines still
start every 528 cycles or later. Between captured frames the captured stream
must pause for at least five line periods; a pause of four is a pairing
error. A rasterizer and a merger built for the 9x9 slice need the apron and
the pause changed, and the latencies in cycles stay 11 and 7.

Registers. The ID reads 0x0DDC0102, so firmware can tell the derivative from
the 9x9 slice (0x0DDC0103). A kernel row holds both channels: TABLE code 0
selects it, with the transmitted coefficients in STAGE_0 to STAGE_3 (bits 0
to 119) and the reflected ones in bits 120 to 239. Code 2 is the boundary
table as before, and codes 1 and 3 select no table. FOCUS selects the row
for both channels. The busy interval ends at the 11th edge after the edge
that samples ``cov_eof``, as for the 9x9 slice, and with frames back to back
the next ``cov_sof`` is sampled at that edge. The interface specification,
section Derivative with a 7x7 kernel, gives the map.

Timing models. They are written and derated as for the 1.1 GHz slice. The
port timing check found all 1,830 arcs at SS and FF 1.00 ps or more beyond
flat timing:

===========================  ========  ========  ========  ========
Interface, arc               SS model  SS flat   FF model  FF flat
===========================  ========  ========  ========  ========
coverage in, setup           184.0     183.0     117.1     116.1
coverage in, hold            118.0     117.0     76.4      75.4
captured in, setup           137.1     136.1     65.1      64.1
captured in, hold            112.6     111.6     77.6      76.6
result out, max              370.2     369.2     199.1     198.1
result out, min              283.0     284.0     153.9     154.9
register in, setup           377.6     376.6     184.2     183.2
register in, hold            5.0       4.0       14.0      13.0
register out, max            457.4     456.4     229.7     228.7
register out, min            221.4     222.4     115.2     116.2
===========================  ========  ========  ========  ========

Clock. ``clk`` enters at the middle of the south edge. The final stage
measures its arrival at the registers from 176.5 to 230.0 ps at SS, with a
mean of 202.7 ps, and that of ``reg_clk`` at 63.6 ps.

Power and drop. On the busy swath of the specification (two frames of 256
rows, over the frames alone) the derivative spends 29.04 mW at TT:

================================  ==========
Component (mW)                    R69
================================  ==========
clock network                     2.96
flops                             5.80
logic                             2.77
SRAM, kit's views                 9.50
SRAM, assumed (2 mW a macro)      8.00
total                             29.04
================================  ==========

The bumps keep the pitch of the 9x9 slice on the smaller die, with the two
rows 48 um apart and centred on its height:

======  =============  ===================================================  ==============
Rail    Bumps          x (um)                                               y (um)
======  =============  ===================================================  ==============
VDD     5 a row, 10    9.68 + 43.2k, k = 0 to 4 (9.68 to 182.48)            25.275, 73.275
VSS     4 a row, 8     28.68 + 43.2k, k = 0 to 3 (28.68 to 158.28)          25.275, 73.275
======  =============  ===================================================  ==============

Each bump is again its 16 um pad on the M9 strap under it, five feed points
from y - 8 um to y + 8 um. With these feed points the block drops 0.89%
(6.2 mV) on VDD, at a clock buffer east of the middle, and 0.97% (6.8 mV)
on VSS, at the captured line buffer macro. Of the 3% limit on each rail the
chip may therefore take up to 2.11% on VDD and 2.03% on VSS from its supply
to these feed points. With the split of the 9x9 slice, 1.8% for the block
and 1.2% for the chip, the derivative keeps 0.83 points of its share in
hand.

Scan and spares. Chains 0 to 14 hold 350 or 351 flops of the ``clk`` domain
and chain 15 holds the 85 flops of ``reg_clk``. Take each chain's order and
polarity from the derivative's ``scan_chains.txt``. Only the reset
synchronizer flops and the spare flops are on no chain. 308 spare cells
stand in 22 clusters (1.02% of the other cells), all free, listed in
``spare_cells.txt``.
