Defect comparator slice: interface
==================================

This is what an integrator sees at the pins and registers of ``ddc_slice``. The
function behind the result word, the stream rules and the resets are in the
specification.

Ports
-----

Every port is on the south edge, west to east in the order of the table.

=======================  =====  =====  ===========  ==============================================
Port                     Dir    Width  Clock        Meaning
=======================  =====  =====  ===========  ==============================================
``cov_valid``            in     1      ``clk``      coverage pixel valid
``cov_sof``              in     1      ``clk``      first pixel of a coverage frame
``cov_sol``              in     1      ``clk``      first pixel of a coverage line
``cov_eof``              in     1      ``clk``      last pixel of a coverage frame
``cov_pixel``            in     10     ``clk``      coverage, unsigned
``cap_valid``            in     1      ``clk``      captured pixel valid
``cap_sof``              in     1      ``clk``      first pixel of a captured frame (row -1)
``cap_sol``              in     1      ``clk``      first pixel of a captured line (column -1)
``cap_eof``              in     1      ``clk``      last pixel of a captured frame
``cap_transmitted``      in     10     ``clk``      transmitted pixel, unsigned
``cap_reflected``        in     10     ``clk``      reflected pixel, unsigned
``clk``                  in     1                   compute clock, 909 ps
``rst_n``                in     1      async        compute reset, active low
``res_valid``            out    1      ``clk``      result word valid
``res_word``             out    72     ``clk``      result word, zero when not valid
``reg_clk``              in     1                   register-port clock, 10 ns
``reg_rst_n``            in     1      async        register-port reset, active low
``reg_req``              in     1      ``reg_clk``  access request, four-phase
``reg_write``            in     1      ``reg_clk``  1 for a write
``reg_addr``             in     16     ``reg_clk``  word address
``reg_wdata``            in     32     ``reg_clk``  write data
``reg_ack``              out    1      ``reg_clk``  access done, four-phase
``reg_rdata``            out    32     ``reg_clk``  read data, zero when ``reg_ack`` is low
``scan_en``              in     1      both         scan shift enable, 0 in function
``scan_in``              in     16     both         scan chain inputs
``scan_out``             out    16     both         scan chain outputs
=======================  =====  =====  ===========  ==============================================

Result word
-----------

==========  ================================================
Bits        Field
==========  ================================================
71, 70, 69  ``sof``, ``sol``, ``eof`` of the result stream
68          defect flag
67:62       context
61:51       transmitted residual, signed
50:40       reflected residual, signed
39:30       transmitted reference
29:20       reflected reference
19:10       aligned transmitted pixel
9:0         aligned reflected pixel
==========  ================================================

A frame gives R lines of 512 result words. The captured apron (row -1 and
column -1) gives none, so ``sof`` marks pixel (0, 0), ``sol`` column 0 and
``eof`` pixel (R-1, 511).

Stream format
-------------

The stream formats and the pairing of the two input streams are in the
specification (sections Streams, Latency and skew, and Stream checks). Two
things differ from the 7x7 design:

* A coverage line has 520 pixels, with a four-pixel apron on each side, and a
  coverage frame has R+8 lines. ``cap_sof`` comes with coverage line 7.
* The captured stream must pause for at least seven line periods between
  frames, where the 7x7 design needed five. A pause of six line periods is a
  pairing error.

ID reads 0x0DDC0103. Bits 7:0 give the stream format, 3 for this one (the 7x7
design read 0x0DDC0002). Bits 15:8 give the revision within the format:
releases 1.0 and 1.0.1 read 0x0DDC0003, and release 1.1, which reports an
early coverage line start as a line error, reads 0x0DDC0103.

Register port protocol
----------------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all four until it sees ``reg_ack``.
2. The slice performs the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``. The slice then lowers ``reg_ack``, after which a
   new access may start.

At power-up both resets must be asserted together, with both clocks running,
and neither may be released before two rising edges of each clock have passed.
The logic of each domain is reset from the second edge of its clock, so every
register of the crossing is cleared before either domain starts.
Later, each reset may be asserted alone. One access is in
flight at a time. An access takes about ten ``reg_clk``
cycles, most of them in the two synchronizers each way. The port does not
raise ``reg_ack`` while either domain's logic is in reset.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes. Every register except the staging words is reset by ``rst_n``.

=======  ================  ======  ============  ===================================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ===================================================
0x0000   ID                RO      0x0DDC0103    7:0 stream format, 15:8 revision
0x0001   FOCUS             RW      0             5:0 kernel row (both channels) used at the next
                                                 frame start
0x0002   GAIN              RW      0x04000400    11:0 GAIN_T, 27:16 GAIN_R (unsigned, 1024 = 1.0)
0x0003   OFFSET            RW      0             10:0 OFFSET_T, 26:16 OFFSET_R (two's complement)
0x0004   FRACTION_INIT     RW      0x10101010    4:0 FX_T, 12:8 FY_T, 20:16 FX_R, 28:24 FY_R
0x0005   FRACTION          RO      0x10101010    the fractions in use, same layout
0x0006   TRACK_STEP        RW      0             3:0 TRACK_STEP_T, 11:8 TRACK_STEP_R (two's
                                                 complement, 0 turns that channel's tracker off)
0x0007   TRACK_THRESHOLD   RW      0             30:0 threshold
0x0008   MAG_THRESHOLD_01  RW      0             12:0 threshold 0, 28:16 threshold 1
0x0009   MAG_THRESHOLD_23  RW      0             12:0 threshold 2, 28:16 threshold 3
0x000A   MAG_THRESHOLD_45  RW      0             12:0 threshold 4, 28:16 threshold 5
0x000B   MAG_THRESHOLD_6   RW      0             12:0 threshold 6
0x000C   STATUS            RW1C    0             see below
0x0010   STAGE_0 to        RW      not reset     staging words, STAGE_n is row bits 32n+31 to 32n
 to      STAGE_7                                 of every table
0x0017
0x0018   TABLE             RW      0             5:0 row, 9:8 table (0 transmitted kernel,
                                                 1 reflected kernel, 2 boundary table, 3 none),
                                                 10 direction (1 write the row from the staging
                                                 words, 0 read the row into them)
=======  ================  ======  ============  ===================================================

Bits of a register that the table does not name read as zero. A write to
FRACTION, ID or an unlisted address changes nothing. For a write, ``reg_rdata``
shows the addressed register's value from before the write.

STATUS
^^^^^^

====  ===============  ======  ======================================================
Bit   Name             Access  Set by
====  ===============  ======  ======================================================
0     PAIR_ERROR       W1C     a cycle that breaks the pairing rule
1     TABLE_REFUSED    W1C     a table access in the busy interval
2     LINE_ERROR       W1C     a coverage line error, an early line start among them
8     TABLES_BUSY      RO      the tables are in the busy interval (see Tables and
                               frames)
9     BLOCKED          RO      results are blocked after a pairing or line error
====  ===============  ======  ======================================================

Writing 1 to a sticky bit clears it. If the event that sets a bit happens in
the cycle of the write, the bit stays set.

Tables and frames
-----------------

A table row is read or written by a write to TABLE, with the row, the table and
the direction. A write moves the eight staging words into the row, and a read
fills the staging words from the row, after which the host reads STAGE_0 to
STAGE_7. The access is acknowledged once the row has been written or the
staging words filled. Table 3 selects no table. A TABLE write with table 3
outside the busy interval leaves the tables, the staging words and
TABLE_REFUSED as they were, and the TABLE register takes the written value.

The two kernel macros and the boundary table share one busy interval. It runs
from the edge that samples ``cov_sof`` to the L_cov-th edge (the 11th) after
the edge that samples ``cov_eof``, both edges included. Both kernel macros are
read once per frame at the row that FOCUS selects, and the boundary table is
read for every valid pixel. TABLES_BUSY is set through the interval. A compute
reset ends the interval.

The access edge of a TABLE write is the ``clk`` edge at which its SRAM write
or read would take place. A TABLE write whose access edge lies in the busy
interval is refused, whatever its table field. The tables and the staging words
are then unchanged, TABLE_REFUSED is set and the access is acknowledged as
usual. The TABLE register itself still takes the written value. Writes to the
staging words and to every other register are always carried out.

An access at the very edge that samples ``cov_sof`` is refused, so the kernel
read always wins and a frame is rendered with the kernel row loaded at its own
``cov_sof``. Accesses during coverage lines 0 to 6 of a frame, before
``cap_sof``, and in the cycle after ``cap_eof`` lie inside the interval and are
refused too.

With coverage frames back to back the next ``cov_sof`` is sampled 9 edges after
``cov_eof``, inside the interval of the frame before. The host can therefore
reach the tables only while the coverage stream pauses between frames.

Configuration registers may be written at any time. Each pixel uses either the
old or the new value of each register, and which pixel first uses the new value
is not specified. Except for FOCUS and FRACTION_INIT, every pixel whose result
leaves after ``reg_ack`` rises uses the new value. FOCUS applies from the next
``cov_sof`` sampled after ``reg_ack`` rises, and FRACTION_INIT from the next
``cap_sof``. FOCUS is read at the third edge after the edge that samples
``cov_sof``, and FRACTION_INIT when ``cap_sof`` is sampled.

Collisions
----------

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
Two accesses to one table                              Cannot meet: the port carries one access at a time,
                                                       in the order the host issues them.
Table access against the coefficient load              Decided by the access edge. An access edge before
(``cov_sof`` near the access)                          the edge that samples ``cov_sof`` is performed, and
                                                       a kernel row written so is used by that frame. An
                                                       access edge at or after it is refused (row
                                                       unchanged, TABLE_REFUSED set), so the kernel read
                                                       always wins. Which edge a host access reaches is
                                                       free within about 20 ``clk`` cycles of the crossing.
Table access in the busy interval (coverage lines 0    Refused, TABLE_REFUSED set.
to 6, the rest of the frame, the cycle after
``cap_eof``)
TABLE write with table 3                               Outside the busy interval nothing changes and
                                                       TABLE_REFUSED stays clear. Inside it the write is
                                                       refused and TABLE_REFUSED set.
Table access just after the busy interval              Performed. The order against the end of the
                                                       interval is free within the crossing's uncertainty,
                                                       as above.
``rst_n`` during an access (``reg_ack`` not yet        The front end holds the request. The access is
risen when the compute logic enters reset)             performed once the compute logic leaves reset, and
                                                       ``reg_ack`` rises only after that performance. The
                                                       access may be performed more than once. A TABLE
                                                       write performed again writes the same row from the
                                                       same staging words, which are not reset.
                                                       Configuration written before the reset returns to
                                                       its reset value.
``reg_rst_n`` during an access                         ``reg_ack`` drops. The access may or may not have
                                                       been performed; if the host holds ``reg_req``
                                                       through the reset it is performed again after it.
Access in the first cycle after ``rst_n`` ends         Performed after the compute logic leaves reset
                                                       (fourth ``clk`` edge), acknowledged normally.
Access in the first cycle after ``reg_rst_n`` ends     Taken from the fourth ``reg_clk`` edge, performed and
                                                       acknowledged normally.
``cov_sof`` in the first cycle after ``rst_n`` ends    Dropped with the compute logic in reset: the frame is
                                                       not started and its captured pixels set PAIR_ERROR.
                                                       A ``cov_sof`` sampled by the fourth edge or later
                                                       starts a frame normally.
Pairing or line error and a new frame                  Results stay blocked until a correctly paired
                                                       ``cap_sof`` of a frame without a line error, and
                                                       never come free with ``cov_sof``. The last words of
                                                       the spoiled frame, which leave after the next
                                                       ``cov_sof``, stay invalid. PAIR_ERROR and LINE_ERROR
                                                       stay set until cleared.
Status write against a setting event                   The bit stays set.
=====================================================  =====================================================

Derivative with a 7x7 kernel
----------------------------

``ddc_slice_7x7`` has the ports, the result word, the register port protocol
and the register map of ``ddc_slice``, with these differences:

=======  ======  ============  ===================================================
Address  Name    Reset         Fields
=======  ======  ============  ===================================================
0x0000   ID      0x0DDC0102    7:0 stream format (2, the 7x7 format), 15:8
                               revision (1, the line-start check)
0x0001   FOCUS   0             5:0 kernel row, both channels, used at the next
                               frame start
0x0018   TABLE   0             5:0 row, 9:8 table (0 kernel bank, 2 boundary
                               table, 1 and 3 none), 10 direction
=======  ======  ============  ===================================================

* A kernel row holds both channels: K_T,g in bits 12g+11 to 12g and K_R,g in
  bits 120+12g+11 to 120+12g for the ten groups g = 0 to 9, so the transmitted
  kernel is in STAGE_0 to STAGE_3 (bits 0 to 119) and the reflected kernel in
  bits 120 to 239. Bits 255 to 240 are stored and read back.
* Table 1 selects no table, as table 3 does: outside the busy interval a
  TABLE write with table 1 changes nothing but TABLE itself, and inside it the
  write is refused and TABLE_REFUSED set.
* A coverage line has 518 pixels and a coverage frame R+6 lines, ``cap_sof``
  comes with coverage line 5, and the captured stream must pause for at least
  five line periods between frames. A pause of four line periods is a pairing
  error.
* The busy interval ends at the 11th edge after the edge that samples
  ``cov_eof``, and accesses during coverage lines 0 to 4 of a frame, before
  ``cap_sof``, are refused.
