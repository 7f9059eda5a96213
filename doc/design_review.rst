Design review
=============

The plan was reviewed before design work against the requirements alone, in
three areas: ordinary operation, limits and mode changes, and budgets. Each
fault below was shown with a worked case, and the specification was corrected
for every one. The last column names the test or run that covers it.

Findings 14 to 18 come from a second review of the plan against the
requirements, made after the first layout was signed off. Each was first shown
failing on that design (run R7), then fixed in the specification, the model
and the RTL, with the latencies unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` OR a
       write into the old word: a slot holding 0x155 rewritten with 0x2AA
       reads 0x3FF, and a written 0 stays unknown from an unknown start.
       ``fakeram7_64x256`` has no model at all.
     - high
     - Own model of each macro type at its pins, with a whole-word write and
       unknown read data after a cycle without a read.
     - Every testbench run on RTL with the project's models (images change
       every line); gate-level simulation at sign-off.
   * - 2
     - With zero coverage outside columns 0 to 511, a chrome area across the
       tap seam renders a reference three kernel columns short and a strong
       edge context, so columns 0 to 2 and 509 to 511 are flagged, and the
       coverage latency of columns 509 to 511 differs from the rest.
     - high
     - Coverage lines carry a three-pixel apron on each side (518 pixels in
       the 528-cycle line). The six columns beyond the line buffer are kept
       in 360 flops. The skew is defined on the real pixel (r+3, c+3).
     - Testbench run ``edges`` (patterns across both tap edges) and the
       latency assertion on every pixel.
   * - 3
     - With the window gated by the coverage valid of in-tap pixels only,
       the windows of columns 509 to 511 are never completed, and a schedule
       that runs on wraps pair 256 onto pair 0.
     - high
     - The window shifts on every coverage pixel, apron included, and the
       line buffer schedule stops after pair 255.
     - Runs ``edges`` and ``model_case``, every column compared.
   * - 4
     - At row 0 the captured line buffer holds the previous frame or unknown
       data, and at column 0 the neighbour register holds column 511 of the
       previous line, so a non-zero fraction mixes in the far side of the tap
       and unknown data spreads through the tracker.
     - high
     - At row 0 and column 0 the missing neighbour is replaced by the in-frame
       pixel through a multiplexer, never by a zero weight; the model states
       the same rule. Replaced by the captured apron of finding 16.
     - Runs ``edges`` and ``tracker`` with non-zero fractions after reset and
       between frames; the four-state simulation after reset.
   * - 5
     - Back-to-back frames need six apron lines per frame in slots that
       already carry the previous frame, so the sensor would have to stall.
     - medium
     - A frame is one swath; the captured stream pauses at least six line
       periods between frames, while the coverage stream sends the next upper
       apron. The kernel is loaded at frame start.
     - Run ``workload``: two frames at the minimum gap, every word checked.
   * - 6
     - A check of the line phase alone passes a captured frame that starts a
       whole line late and a one-cycle gap in the coverage valid.
     - medium
     - Stream control counts lines from ``cov_sof``, expects ``cap_sof`` at a
       fixed pixel of coverage line 6 and compares the captured valid and
       markers every cycle. A mismatch sets PAIR_ERROR and blocks results
       until a correctly paired frame.
     - Run ``protocol`` (a gap in each stream, a frame a line late,
       ``cap_sof`` without a coverage frame), ``reset_compute``
       (``cov_sof`` in the first cycle after reset) and ``reset_pairing``
       (``rst_n`` in each cycle around the marks of ``cap_sof``,
       ``cap_sol``, ``cap_eof`` and a line error on their way to the
       pairing check, with STATUS clear after the release).
   * - 7
     - A compute reset just after a table commit clears the staging register
       and the acknowledge; the front end repeats the access and writes the
       row with zeros, and a zero boundary row never flags a defect.
     - medium
     - The staging register has no reset, so a repeated access writes the same
       row. The specification states that an access interrupted by a compute
       reset may be performed twice.
     - Run ``collisions``: ``rst_n`` in the middle of a TABLE write, then the
       row read back and used in a frame.
   * - 8
     - The SRAM supply pins are M4 stripes and the stock grid connects only
       M1, M2, M5 and M6, so the SRAM load has no supply path.
     - high
     - Each macro gets its own grid of M5 straps with M4 to M5 and M5 to M6
       connections, joined to the M8 and M9 mesh.
     - Sign-off ``grid`` and ``ir``; the flow's supply check in CI.
   * - 9
     - Sizing the die for 54% before the scan swap and repair ends near 56%
       once the flops become scan flops and hold buffers are added, and
       timing before the swap is optimistic.
     - medium
     - Utilization is measured on the routed, scan-inserted database and the
       outline is fixed at RTL freeze. Flops are swapped before placement.
     - The project's floorplan check on the placed database; placed timing
       with scan flops.
   * - 10
     - Latency counted edge to edge (9 and 6) disagreed by one with the stated
       10 and 7.
     - low
     - Latency is counted from the cycle a pixel is on the input pins to the
       cycle its result word is on the output pins.
     - The latency assertion on every pixel and the FIGURE lines of
       ``workload``.
   * - 11
     - Five hold buffers per SRAM input were reserved where the SRAM's hold at
       FF misses by about 23 ps, which two ``BUFx2`` cover.
     - low
     - The pin-edge band is sized for about two buffers for each of roughly
       700 timed inputs, at FF only.
     - Hold at FF in sign-off; the band in the layout picture.
   * - 12
     - The kernel bank was counted at the boundary table's 2 mW while the
       plan also claimed the specified 0.2 mW.
     - low
     - Both table macros are counted at 2 mW, because the sign-off figure is
       per macro type; static drop only grows with load, so this covers
       0.2 mW. The kernel bank's clock is gated.
     - Sign-off ``ir``; the power report of the kernel bank instance.
   * - 13
     - Radix-4 recoded coefficients need 18 bits each, 360 bits for twenty,
       against the 256-bit word.
     - low
     - Coefficients are stored in two's complement (240 bits) and may be
       recoded as they are loaded.
     - Runs ``edges`` and ``model_case`` with coefficients at -2048 and 2047.
   * - 14
     - Chrome blocks transmitted light and reflects, so the two channels have
       opposite contrast against coverage. One tracker step for both moves
       them in opposite directions for the same displacement: one converges,
       the other runs to the end of its range and flags every edge.
     - high
     - Each channel has its own signed step (TRACK_STEP_T and TRACK_STEP_R,
       -8 to 7), set to the sign of its contrast.
     - Model test of closed-loop tracking with opposite contrasts in both
       directions; bench run ``tracker``; case ``scene``.
   * - 15
     - With 5-bit fractions from 0 the aligner shifts one way only. A drift
       that needs -2/32 either wraps to 30/32 or stays uncorrected at 0.
     - high
     - Coverage pixel (r, c) is rendered at captured position (r-1/2, c-1/2),
       so the nominal fractions are 16 and the range is -16/32 to +15/32.
       Updates clip at 0 and 31. FRACTION_INIT resets to 16.
     - The same tracking tests with displacements of both signs; bench run
       ``tracker`` for clipping at both ends.
   * - 16
     - At column 0 and row 0 the missing neighbour was the pixel itself, so a
       mask edge on a tap seam was not shifted and left a residual of half the
       edge step, flagged on every line, while the same edge mid-tap passed.
     - high
     - The sensor interface sends a captured apron of column -1 and row -1,
       which gives no result word. A line is 513 pixels within the 528-cycle
       period, ``cap_sof`` pairs with coverage line 5, and the captured
       buffer keeps column 511 in 20 flops.
     - Model test of an edge on the seam against the same edge mid-tap; bench
       run ``seam``.
   * - 17
     - A coverage line of 517 pixels among the first six lines was not
       detected, because pairing starts later. The rest of that line was
       stored one column off, and six result rows were wrong with
       ``res_valid`` high.
     - high
     - Every coverage line is checked for exactly 518 consecutive pixels. A
       line error sets LINE_ERROR and blocks the results of the rest of its
       frame, all of it when the error comes before the captured frame.
     - Model test and bench run ``lines`` (a pixel lost in each of the first
       six lines, a long line, a short line, a misplaced ``cov_eof``); case
       ``lines``.
   * - 18
     - The reset synchronizer's output fell asynchronously into synchronous
       reset logic, so a reset just before an edge could reach the address
       flop of a table write but not its write enable, and write another row.
       Timing covered only the release.
     - medium
     - A third flop, with its asynchronous inputs tied off, retimes each
       synchronizer's output and drives the domain's reset, so both edges
       are timed paths.
     - The own reset reach check on the placed and final netlists (fails on a
       netlist without the retiming flop); bench reset runs with a table
       write cut by ``rst_n`` at each cycle around the SRAM write.

Change to a 9x9 kernel
----------------------

The size record (runs R1 and R11) left the design at about half its planned
cell count, so the kernel was widened to 9x9. Findings K1 to K5 come from the
review of the plan for that change, and each was fixed in the specification.
Where a case also applies to the 7x7 design, it was first run there, and the
last column gives that outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A coverage line of 520 pixels ends in cycle 519. With L_cov at 10 or
       more the last word of a frame leaves after the next frame's
       ``cov_sof``, and at L_cov 11 the last two, (R-1, 510) and (R-1, 511).
       If that ``cov_sof`` lifted a block set by a pairing error in the last
       line, those words would leave valid with shifted pixels.
     - high
     - Every frame action on the output side is keyed to the frame markers
       that travel with the valid of the window centre. The block is lifted
       only by a correctly paired ``cap_sof`` of a frame without a line error.
     - Bench run ``spoiled_end``: a pairing error, and separately a line error,
       in the last line of a frame, each followed by a frame at the minimum
       gap. No word of the spoiled frame may leave valid, and every word of the
       next must. On the 7x7 design the last word leaves one cycle before the
       next ``cov_sof``, so the case cannot arise there; a directed run found
       no spoiled word valid (run R15).
   * - K2
     - With a frame span of its own for each of the three table macros, a
       kernel row written during the seven coverage lines before ``cap_sof``
       would be accepted while the swath renders with the old kernel, and a
       boundary table commit after ``cap_eof`` would meet the classifier's last
       reads on the single-port macro.
     - high
     - One busy interval for all three table macros, from the edge that
       samples ``cov_sof`` to the L_cov-th edge after the edge that samples
       ``cov_eof``. An access at the ``cov_sof`` edge is refused, so the kernel
       read wins.
     - Bench run ``table_busy``: a write and read-back of each kernel macro,
       used by a frame, and table commits in the cycle of ``cov_sof``, during
       the first seven coverage lines and in the cycle after ``cap_eof``, each
       refused with TABLE_REFUSED and the frame rendered with the kernel it
       loaded. On the 7x7 design, with its one kernel macro, a kernel write that
       reached the macro at the edge that samples ``cov_sof``, or one edge
       later, was performed without TABLE_REFUSED (run R15).
   * - K3
     - A sensor interface that restarts after the old pause of five line
       periods sends ``cap_sof`` two lines before the coverage pixel it pairs
       with, and the swath is blocked.
     - medium
     - The minimum pause of seven line periods is stated as a change to the
       captured stream, and ID 0x0DDC0003 marks the format.
     - Bench run ``gaps``: a pause of seven line periods passes with every
       word checked, and six is a pairing error.
   * - K4
     - With one more coverage stage (L_cov 11, D 4), alignment delays copied
       from the 7x7 design would line the Sobel context and the tracker
       gradient of (r, c+1) up with the residual of (r, c).
     - low
     - The delays are derived from L_cov, L_cap and the classifier depth, one
       named constant each.
     - Bench run ``contexts``: a coverage edge whose neighbouring pixels have
       different contexts, checked word by word against the model.
   * - K5
     - The unit estimates added up to about 41,000 cells while the area
       estimate used about 35,000, so a floorplan sized for the lower figure
       would route near 58% (15,800 um2 on a core of 27,100 um2).
     - low
     - The floorplan estimate is a range, and the first floorplan takes its
       upper end. The outline is set from the measured routed area at RTL
       freeze.
     - The floorplan notes' area table against the first 9x9 synthesis, and
       the routed utilization at freeze. The first synthesis (run R12) came
       below the range, so the outline was sized from its measured area
       instead of the range's upper end, and routed at 53.7% (runs R13 and
       R17).

After release 1.0
-----------------

Finding 19 came from a gate-level simulation of release 1.0's final netlist
that was set up outside the flow. Its cause was found in the set-up, and the
simulation is now one of the project's own checks. Finding 20 is a stream rule
that release 1.0.1 states but does not check. It is fixed in release 1.1 by a
metal-only change on the spare cells of 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A gate-level run of the final netlist whose macro models come from the
       kit's Verilog folder gives unknown result words from captured pixel
       (0, 0) of every frame. The kit's ``fakeram7_64x256`` is an empty black
       box, so the 360 kernel coefficients load as unknown at each frame's
       kernel load (run ``workload``, cycle 9506), and its line buffer models
       OR each write into the old word (finding 1). With the project's macro
       models the same netlist equals the RTL in every register in every
       cycle.
     - low
     - A simulation set-up fault, not a netlist fault. The gate-level file
       list takes the logic cell models from the kit and every macro model
       from the project, and the whole testbench runs on it.
     - ``make gate-sim-check``: all twelve bench runs on the final netlist
       (run R19). It fails on a netlist in which an aligner register takes
       its neighbour's data input.
   * - 20
     - A coverage line that starts fewer than 528 cycles after the previous
       line start sets no LINE_ERROR and blocks nothing. Stream checks lists
       no such error, and the RTL has no timer from one line start to the
       next. A ``cov_sol`` one cycle early (527 cycles after the line before)
       and a ``cov_sof`` 527 cycles after the previous frame's last line
       start pass unreported on the RTL of release 1.0.1, and the rows after
       the early ``cov_sol`` keep their results.
     - medium
     - Stream checks now lists the early line start as a line error, with
       its cycle, the frame it spoils and a start at exactly 528 cycles as
       legal. Stream control times the line starts with a ten-bit LFSR, and ID
       reads 0x0DDC0103. Release 1.1 makes the change in metal only: the
       patch uses 67 spare cells in 11 clusters (10 flip-flops, 46 gates, 11
       buffers) and adds, removes, moves or resizes no cell. The patch fitted
       the spares in reach, so no all-layer change was needed.
     - The stream cases ``early_lines``, ``early_sof`` and ``stray_sol``, the
       bench run ``line_starts`` and the model's unit tests, which fail on
       the RTL of release 1.0.1 and pass on that of 1.1. ``frozen``,
       ``equiv`` and ``rtl`` in sign-off, ``make patch-check`` and the whole
       testbench on the patched netlist (run R22).

Review of the 1.2 GHz speed grade
---------------------------------

The plan for the 1.2 GHz grade was reviewed against the requirements, the
stage table, integration notes and floorplan settings of release 1.1, and the
kit's Liberty, for faults against the budgets. Its findings continue as S1 to
S5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 833 ps every arithmetic stage of the coverage path of release 1.1
       (840 to 890 ps used at 909 ps) is 7 to 57 ps over, and so are the
       aligner's captured edges 3 and 4 (884 and 890 ps). No renderer stage
       is followed by one with slack, so useful skew there has nothing to
       borrow. Read from the routed layout of release 1.1, 138 endpoints
       would fail, all between registers on ``clk``, and on every one of
       them the launch clock arrives after the capture clock, by up to 50 ps
       (run R26).
     - medium
     - The grade is synthesized again at 833 ps, with all three threshold
       voltages, and laid out again with the flow's repair. Vt and sizing
       close the renderer and the half-plane sums. Useful skew was not
       needed and is not used. The routed stages of the coverage path use 92
       to 96% of 833 ps, and the aligner's captured edges 3 and 4 use 802
       and 803 ps. The skew against the aligner and the tracker (up to 48
       ps) stays, since a tighter bound on the tree cost 11 ps (run R27).
     - Routed stage table of both latency paths at 833 ps (``make
       latency-check``), setup at SS in sign-off (run R28).
   * - S2
     - The integration notes of release 1.1 give the block about 1.8% of the
       3% drop and the chip 1.2%. At an estimated 38 mW the grade's drop is
       about 1.97%, so a chip built to those notes sums to 3.17%.
     - medium
     - The grade's M8 straps are doubled, which took its drop at 36.6 mW
       from 1.91% to 1.43% (run R28), within the 1.8% share. The integration
       notes give the figure and the split. The locked limit stays 3% on
       each rail.
     - Sign-off ``ir`` on the grade (run R28), the grade's section of the
       integration notes.
   * - S3
     - An SLVT flop cuts the clock-to-output of ``SDFHx1`` at FF from 39.5 to
       28.4 ps, so a flop that drives the next flop's scan input directly
       misses hold by about 1 ps. Hold buffers all over a fixed die at
       53.8% would push utilization past its band.
     - medium
     - Synthesis and repair pick SLVT cells only where a path needs them
       (8.9% of the cells in run R28). Hold is repaired with the scan enable free,
       so the scan connections and the macro pin bands are repaired with the
       rest, and utilization stays a result of the fixed die.
     - Hold at FF in sign-off, ``make utilization-check``, ``make
       scan-shift-check`` (run R28).
   * - S4
     - The spares are x1 RVT cells sized for 909 ps. The patch of release 1.1
       first missed setup by 7 ps on them and passed with 84 ps only after
       buffering, which at 833 ps would be -83 and +8 ps.
     - low
     - The grade keeps every spare in its place and kind from the spare list
       of release 1.1, at SLVT.
     - ``make spare-check``, which compares the places, kinds and flavour
       with that list, and the grade's spare list in its hand-off set.
   * - S5
     - The grade's limits bounded the latencies only from above and the die
       only by area and aspect, so a shorter latency or another 2:1 die would
       pass as a drop-in.
     - low
     - The locked limits bound both latencies from below too and fix the
       die's width and height. The configuration compares ports, pins, pin
       order and outline with the final layout of the 1.1 GHz slice.
     - Sign-off ``goals`` and ``frozen`` on the grade (run R28).

Review of the power recovery of the 1.2 GHz grade
-------------------------------------------------

The plan for release 1.3 was reviewed against the requirements, the sign-off
command's power rules and the released grade's RTL, Makefile, run records and
figures, for faults against the budgets and at mode changes. Its findings
continue as P1 to P6.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Power was averaged over the whole workload run, 8.5 us of table
       loading and two frames of 32 rows, busy on about 62% of its cycles
       against about 96% on a swath of 1,000 lines. A saving made while idle
       would count about ten times too much, and the drop rests on the same
       average.
     - high
     - Both levels take power from two frames of 256 rows over
       ``frames_start_ns`` to ``frames_end_ns``, 278,800 cycles, 94.0% busy.
       Release 1.2's layout was measured again there as the baseline
       (15.07 mW of logic power). The 1.1 GHz slice reads 1.82% of drop on
       VDD, so its integration notes give the block 1.82% and the chip
       1.18%.
     - Sign-off ``power`` and ``ir`` at both levels on the busy window (runs
       R32, R38 and R40).
   * - P2
     - The plan ranked gating of holding banks first, but release 1.1 gates
       every stage with its valid bit already, so only about 63 of 6,511
       flops are clocked without need.
     - medium
     - The breakdown counts the valid gating as done: 6,167 of 6,485 flops
       are behind gates that are open on 94% of the cycles. It also shows
       that those flops change on 10.8% of the edges they receive, since the
       words repeat over a mask's flat areas, and bounds an RTL saving at
       6.50 mW. The grade's RTL clocks 1,505 of them only on a change, which
       saved 2.0 mW in the trials (run R35).
     - The bank table of the breakdown (run R33), ``make
       release-rtl-check``.
   * - P3
     - Every layout stage hashes all flow scripts except the grade's
       settings, and the base layers take 19 of their 21 RTL files from
       ``rtl/``, so a flow or RTL change for the grade would rebuild the
       1.1 GHz DEFs differently.
     - medium
     - Every flow change is a setting whose default leaves the 1.1 GHz level
       as it was (leaf slew, kept port buffers, ECO slew repair), or acts
       only where a port is left without a buffer, which the 1.1 level never
       is. The changed RTL is in ``rtl_1200/`` with its own file list, and
       ``rtl/`` and ``base/`` are unchanged.
     - ``make signoff`` rebuilding the base and patched DEFs of R20 and R22
       byte for byte (run R40).
   * - P4
     - The flat netlist names most logic cells by number, so a sum of the
       per-instance power by name cannot rank the units.
     - medium
     - Each cell is given to the units whose registers' input cones hold it,
       split equally where several do, and each tree buffer to the
       registers below it.
     - The breakdown's unit table, which adds up to sign-off's total
       (run R33).
   * - P5
     - The flow reported no power and held no workload activity, and the
       tree is built after placement, so clock means could not be judged at
       placement.
     - medium
     - ``make stage-power`` takes the workload's activity on the stage's own
       netlist over the first 30 us of the window and reports power at the
       typical corner. Calibrated on R28's layout it reads 6.3% under
       sign-off from the tree on, and clock means were judged at global route
       or later.
     - The calibration table in the run record (run R34).
   * - P6
     - Tree buffers sized to the slew limit leave no margin. Release 1.2's
       first layout failed sign-off at 321.8 ps against 320 ps where the
       flow's extraction was just under.
     - low
     - Sign-off's own limit on the tree is the clock-pin slew at the typical
       corner, 60 ps on ASAP7, so the grade's 10% margin gives 54 ps. The
       leaves aim at 75 ps at SS, where no register clock pin reads over
       50 ps at TT in the flow's extraction. An aim of 150 ps failed sign-off
       at 60.2 ps on one gate's ten taps (run R37). A scan enable net that the
       flow saw under case analysis read 334 ps in sign-off in one trial, so
       the ECO repairs slew on the extracted wires with the enable freed.
     - Sign-off ``clocks`` and ``electrical`` on the grade (runs R37, R38 and
       R40).

Review of the 7x7 derivative
----------------------------

The plan for the derivative was reviewed against the requirements, the
released RTL, Makefile and run records, the first build's 7x7 RTL and
floorplan notes, and the sign-off command's rules, for faults in ordinary
operation, at limits and mode changes, and against the budgets. The stream
arithmetic, the die budget, the pin pitch, the 70% rule and back-to-back
frames were found sound. Its findings continue as D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.1's RTL fixes the kernel size at 9 in at least six files,
       and the protected layouts (the 1.1 GHz patch and the grade) are
       synthesized afresh from ``rtl/``, so a shared RTL with the kernel
       size as a real parameter would move a protected DEF.
     - medium
     - The derivative's seven changed modules are copies in ``rtl_7x7/``
       with its own file list and design file, started from release 1.1's
       files so that its fixes are carried. ``rtl/``, ``base/`` and
       ``rtl_1200/`` are unchanged. The synthesis script takes the top
       module as an optional word, and release 1.1's netlist from the old
       and the new script is the same byte for byte.
     - ``make signoff`` on a clean checkout rebuilding the DEFs of R20, R22
       and R38 byte for byte (runs R53 and R57).
   * - D2
     - CI took 31 minutes for two levels against an aim of 20, and the
       derivative adds a third bench configuration with coverage and
       mutants, synthesis, placement, the early run and a proof.
     - medium
     - ``make ci`` runs the three levels as parallel jobs. The derivative's
       part runs its bench with coverage and mutants, synthesis and
       placement with the floorplan check, the early run and the proof of
       the placed netlist.
     - CI on a clean clone: 18 minutes on 8 cores (run R48), and the run of
       the landing (run R51).
   * - D3
     - Registers clocked only on a change would need a proof against
       release 1.1, and no register-by-register match exists between a
       490-tap window and 810 taps.
     - low
     - The derivative has no register clocked only on a change.
     - The derivative's own equivalence proofs against its RTL (sign-off
       ``equiv``, run R47).
   * - D4
     - The cell ceiling of 54,000 is twice the estimate, and sign-off lets
       the synthesized netlist reach 1.5 times that, so a netlist three
       times the estimate would pass.
     - low
     - Not taken into the limits: the ceiling is the project's rule for
       every level. The specification states the derivative's planned size
       from its first synthesis, 26,140 synthesized and about 30,000 placed
       cells.
     - The specification's size table for the derivative against its
       synthesis (run R47).
