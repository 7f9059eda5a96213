R26 to R28: the 1.2 GHz grade
=============================

The grade ``ddc_slice_1200`` is the RTL of release 1.1 laid out again on all
layers at 833 ps, on the die, pins, macros and spare places of the 1.1 GHz
slice. It builds into ``build/ddc_slice_1200`` with ``make
LEVEL=ddc_slice_1200``.

R26: closure plan
-----------------

Before the first layout we read the routed layout of release 1.1 (run R23)
at its own 909 ps and counted every setup endpoint with less than 76 ps of
slack, which 833 ps would fail with nothing else changed (``make
endpoint-classes ENDPOINT_TARGET_PS=833``, flow extraction at SS):

===========================  =========  ===========  ==============
Class                        Endpoints  Worst slack  Over at 833 ps
===========================  =========  ===========  ==============
renderer (edges 3 to 8)      77         19.5 ps      56.5 ps
tracker (edge 10, pending)   27         23.0 ps      53.0 ps
aligner (captured 3 and 4)   24         19.0 ps      57.1 ps
classifier (edges 4, 9, 10)  10         27.3 ps      48.7 ps
through an SRAM              1          59.7 ps      16.3 ps
clock gate enables           0          83.9 ps      none
crossings                    0          84.0 ps      none
ports                        1 (cov_*)  59.7 ps      16.3 ps
===========================  =========  ===========  ==============

All 138 are paths between ``clk`` registers, and on every one the launch
clock arrives after the capture clock, by up to 49.8 ps: the aligner's
horizontal stage, for example, is clocked two buffer levels behind its gate
and the stage after it one level. SLVT cells were 7.0% of the cells. The
only SRAM path is ``cov_sof`` into the boundary table's write enable, and the
only port path starts at ``cov_sof`` too.

The plan named these means, in this order:

* Synthesis again at 833 ps with all three threshold voltages, so that SLVT
  and LVT cells go where the cones need them, within the 35% cap. The cap
  leaves room for about four times the 1.1 share in the renderer, the
  aligner, the tracker and the classifier, where the endpoints are.
* Sizing and buffering by the flow's repair where a Vt swap is not enough,
  and timing-driven placement at the new period for the renderer's sum trees,
  the aligner and the boundary-table read.
* The skew that works against the critical stages, taken out first by a
  tighter skew bound on the tree. Useful skew only for the aligner (captured
  edges 2 and 5 had 266 and 230 ps spare) and for edge 10 from the result
  register, never for the renderer, whose stages have no slack neighbour
  (design review, finding S1).
* Hold at FF on the scan connections and at the macro pin bands as SLVT
  grows, repaired as in release 1.1 with the scan enable free (finding S3).
* The spares at SLVT in their places (finding S4), and a denser grid where
  the drop peaks (finding S2).

R27: layouts of the grade
-------------------------

Synthesis at 833 ps gave 32,105 cells, 5.6% SLVT, with the clock met by 2 ps
in its own estimate. The first layout placed at +18.1 ps and reached +23.3 ps
after the clock tree, but its first global route overflowed by one M3 track
under the south-west corner of the reflected kernel macro, where the table
buses of both kernel macros cross the same column of gcells as in the first
9x9 layouts (floorplan notes, section Placement and routing). Each idea was
judged at global route, each run in a build folder of its own:

=====  =================================================  ============  ==============
Run    Change (on the first layout)                       Overflow      Setup, routed
=====  =================================================  ============  ==============
g1     none                                               1 track       not routed
g2     M3 reserve 0.15 in a 6 x 12 um box at the corner   2 tracks      not routed
t1     M3 0.10 and M2 0.15 in a 17 x 14 um box            3 tracks      not routed
t2     40% placement blockage in the kernel channel       stopped       +2.5 ps (tree)
t3     t1 and a skew bound of 15 ps                       3 tracks      +11.9 ps (tree)
t4     reserve on M2 and M3 0.20, M4 0.10 everywhere      0             +22.4 ps
t5     t4 and ``-useful_skew 40`` on the tree             0             +22.4 ps
=====  =================================================  ============  ==============

The box adjustments only moved the overflow to the box's edges, and the
channel blockage pushed the coefficient logic out and cost 20 ps at the tree.
Five points less reserve on M2 to M4 everywhere routed with no overflow and
no violation of the router (t4). The tighter skew bound (t3) lost 11 ps at the
tree and was dropped. The tree builder's useful skew (t5) changed no cell, so
the grade uses none. t4 became the grade's settings.

The skew against the critical stages was therefore not removed. On t4's
routed layout the launch clock still arrives after the capture clock on all
260 endpoints within 76 ps of the period, by 38 ps on the tracker's worst
paths and by up to 48 ps on the aligner's captured edge 4, whose horizontal
stage is clocked one buffer level deeper behind its gate than the stage
after it. Setup is met with it, so it stays, and it is listed as open. Its sign-off run (``signoff run
signoff/ddc_slice_1200.toml --record``) passed every check but one:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst u_alignment_tracker.accumulator_sum[2][28]$_SDFF_PP0_/SE 0.3218 ns (at most 0.32)

Setup was +27.0 ps, hold +9.0 ps, power 36.57 mW and the drop 1.91% on VDD
and 1.71% on VSS, both at the north end of the western coverage macro. The
eleven pins are on one net of the scan enable's tree. The flow's own
extraction put them just under the limit, and the repair at global route
leaves a net under case analysis alone, so the tree built at placement was
never looked at again. We fixed both causes:

=====  =================================================  ===========  ================  ==============
Run    Change (on t4)                                     Setup, hold  Worst SE slew     Drop VDD / VSS
=====  =================================================  ===========  ================  ==============
t4     (R27's sign-off run)                               +27.0, +9.0  321.8 ps          1.91 / 1.71%
t7     M7 and M8 straps at 10.8 um                        +15.6, +9.1                    1.23 / 1.26%
t8     repair keeps 5% of each slew limit, and repairs    +23.6, +8.6  316.6 ps
       the scan enable's nets at global route too
t9     t8, and M8 straps alone at 10.8 um                 +23.0, +8.4  320.5 ps (fails)  1.19 / 1.27%
t10    t8, and M7 and M8 straps at 10.8 um                +20.6, +9.4  311.1 ps          1.06 / 1.25%
t11    t9 with a slew margin of 10%                       +26.3, +8.8  302.6 ps          1.22 / 1.43%
=====  =================================================  ===========  ================  ==============

Setup and hold are sign-off's but for t7, whose are the flow's. The drops
and slews are sign-off's ``ir`` and ``electrical`` checks alone on each
layout. A slew margin of 5% passed on one layout and missed by 0.5 ps on the
next, so the grade keeps 10%. Doubling the M8 straps alone took the drop well
under the 1.8% that the block may use, and M8 carries no signals, so M7 keeps
its pitch. t11 is the grade's layout, and run R28 signs it off.

Shift mode
----------

The flow repairs setup in function mode and hold with ``scan_en`` free. At
833 ps function mode covers shift, for three reasons that the sign-off run
of t4 shows:

* The scan flops' setup and hold arcs do not depend on ``scan_en``, so both
  modes time the same data and scan inputs. Function mode's worst hold path
  already ends on a scan input (``reduced_bits[9]/SI``, +9.0 ps at FF), and
  shift's worst hold path is the same one with the same slack.
* Shift changes only the period of ``clk``, to 10 ns. The bounds on the
  crossings and the reset inputs stay one compute period in both modes, so
  no shift setup check is tighter than function's. Shift's worst setup path
  is a crossing from the register port into ``access_read_data`` (+142.1 ps
  at SS), under the same bound as in function mode.
* Every flop of the grade is on a chain but the spares (inputs tied) and the
  reset synchronizers, so no data path is timed only in shift. In release 1.1
  the worst shift path ended on an unscanned patch flop.

R28: sign-off of the grade
--------------------------

R28 is ``signoff run signoff/ddc_slice_1200.toml --record`` on the working
checkout with t11's layout, rebuilt in ``build/ddc_slice_1200`` from the
committed settings (its final DEF equals t11's). It renewed the grade's rows
of ``runs/signoff.csv`` and ended:

::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       12 of 12 items passed
    SIGNOFF PASS ddc_slice_1200: 31 passed; not applicable: antenna, levels, record

=====================================  ====================  ====================
Figure                                 Release 1.1 (R23)     1.2 GHz grade (R28)
=====================================  ====================  ====================
Period                                 909 ps                833 ps
Setup at SS, function                  +25.7 ps              +26.3 ps
Setup at SS, shift                     +97.5 ps              +139.0 ps
Hold at FF                             +9.8 ps               +8.8 ps
Worst slew                             within 320 ps         302.6 ps (an SE pin)
Power                                  34.5 mW               36.6 mW
Drop, VDD / VSS                        1.79 / 1.55%          1.22 / 1.43%
Placed cells                           37,029                37,825
SLVT share                             7.0%                  8.9%
Utilization                            53.8%                 54.0%
Synthesized cells                      31,737                32,099
=====================================  ====================  ====================

The worst setup path runs from the tracker's ``line_total`` into its
``pending`` registers, with the launch clock late against the capture clock.
``frozen`` compared ports, pins, pin order and outline with the final layout
of release 1.1 and found no change in any. Every own check passed on the same
layout and failed on its bad input (``make LEVEL=ddc_slice_1200 own-checks
bad-inputs``): SLVT share, utilization, a shift through all 16 chains with
every flop but the spares and reset synchronizers on a chain (6,479 of 6,511),
no unknown control output after reset, all twelve bench runs on the final
netlist, the reach of the reset assertion, the stage table, the hand-off
views, the spare places and flavour, and 1,812 port arcs against flat timing.

R29 and R30: both levels from a clean checkout
----------------------------------------------

R29 ran ``make signoff`` on a clean checkout of commit ecf2d78 beside the
locked limits, with an empty HOME. It builds and signs off release 1.1 first
and then the grade, each with its own checks and their bad inputs:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input   (at each level)

The 1.1 level's base DEF (``ff64e7c3...``) and patched DEF (``b5c7cdd1...``)
equal R20's and R22's, so the period variable in the constraints and the
grade's settings left release 1.1 unchanged. Its figures are R22's, and its
``faults`` check, new in this release, passed 11 of 11. The grade's final DEF
(``ee2d10e0...``) equals R28's, and its figures are R28's. R29 took 95
minutes, on a machine shared with CI and DRC runs.

R30 then ran ``signoff run --release`` at each level on the same checkout,
one after the other:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels

Both reports are marked release, with nothing pending. The runs took 33 and
28 minutes.

R31: release 1.1 from its commit
--------------------------------

R31 ran ``make signoff`` on a clean checkout of commit 654fecd, the commit of
release 1.1, beside today's locked limits and with an empty HOME. Its base
and patched DEFs equal R20's and R22's byte for byte, and it passed 30
checks. It failed only ``lock``:

::

    FAIL  lock         2 of 3 items passed
            fail files: 1 of 15 locked files are missing or changed: signoff/ddc_slice_1200.limits.toml

The lock now holds the grade's limits file, which release 1.1 predates, as
release 1.0's limits file predates the outline goals. Every own check
passed and failed on its bad input, so ``make signoff`` ended with only the
lock failing. R31 took 32 minutes.

Release 1.1: DRC windows of the patch
-------------------------------------

The patch of release 1.1 runs wires through 43 of the die's 288 DRC windows,
and six of them had not been drawn by sign-off's default draw or seeds 2 to 9
(run R23). We ran the drc check alone on the same layout (final DEF
``b5c7cdd1...``) with seeds 10 to 24, each in its own output folder, three at
a time:

::

    signoff run signoff/ddc_slice.toml --only drc --seed N --out build/drc_sN
    python3 scripts/drc_windows.py DEFAULT_DRAW build/drc_s{2..24}/drc --wanted 2,6 3,4 4,1 4,4 5,1 6,1

Every seed passed with no violation, each on 58 windows. The new seeds
added 33 windows, so the default draw and seeds 2 to 24 together checked 198
of 288 windows (69%). Window 2,6 was drawn by seeds 10, 19 and 24, window 4,4
by seed 16 and window 4,1 by seed 17. Windows 3,4, 5,1 and 6,1 were still
not drawn after 23 seeds, so three of the patch's 43 windows have had no
DRC. The seeds ran on the working build's GDS. Read record by record, it
differs from R23's only in the time stamps of its library record and of 237
cell records, since the DEF is the same.

What was not checked
--------------------

* The closure plan's SLVT share by unit counts only the cells that keep a
  unit's name. The flat netlist names only registers and a few buffers by
  unit, so 82% of the cells count as other.
* Useful skew was tried once, in the tree builder (t5), and changed nothing.
  No hand-placed skew was tried, since setup was met without it.
* DRC windows 3,4, 5,1 and 6,1 of release 1.1, which the patch's wires
  cross, were drawn by none of 24 draws.
* The grade's sign-off DRC ran on the default draw of 58 windows only.
