Runs
====

Every run of the flow that decided something, in order. Setup slack is at SS
and hold slack at FF, with the constraints' 5% derates. Area is cell and tap
area without macros, fill and decap. The layout tool's own timing is on
estimated parasitics before routing and on its own extraction after it; only
the sign-off runs use the sign-off command's extraction.

=====  ====================  =========  =========  ========  =========  ========  ======  ==========  ====================
Run    Stage reached         WNS (ps)   TNS (ps)   Hold      Overflow   DRC       Cells   Area (um2)  Record
                                                   (ps)      (edges)
=====  ====================  =========  =========  ========  =========  ========  ======  ==========  ====================
R1     synthesis             +4 (est.)  0          n/a       n/a        n/a       24,152  3,535       ``r01_synthesis``
R2     placement             +16.6      0          n/a       5 (trial)  n/a       n/a     4,125       ``r02_placement``
R3     final (routed)        +13.2      0          +9.4      0          0         n/a     n/a         ``r03_first_route``
R4     sign-off              +29.3      0          +9.6      0          0         25,498  4,631       ``r04_first_signoff``
R5     sign-off (PASS)       +39.0      0          +7.8      0          0         25,498  4,609       ``r05_signoff``
R6     make signoff (PASS)   +39.0      0          +7.8      0          0         25,498  4,609       ``r05_signoff``
R7     review cases (RTL)    n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r07_review_cases``
R8     final (routed)        +26.2      0          +7.7      0          0         n/a     n/a         ``r09_signoff``
R9     make signoff          +33.4      0          +7.7      0          0         25,595  4,640       ``r09_signoff``
R10    sign-off, --record    +33.4      0          +7.7      0          0         25,595  4,640       ``r09_signoff``
R11    make signoff (PASS)   +33.4      0          +7.7      0          0         25,595  4,640       ``r09_signoff``
R12    synthesis, 9x9        +1 (est.)  0          n/a       n/a        n/a       31,640  4,797       ``r12_synthesis_9x9``
R13    final (routed)        +27.2      0          +7.2      0          0         36,642  6,030       ``r13_layout_9x9``
R14    sign-off, in parts    +36.6      0          +7.2      0          0         31,634  5,920       ``r14_signoff_checks_9x9``
R15    review cases (RTL)    n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r15_review_cases_7x7``
R16    sign-off, --record    +36.6      0          +7.2      0          0         31,634  5,920       ``r16_signoff_9x9``
R17    make signoff (PASS)   +36.6      0          +7.2      0          0         31,634  5,920       ``r16_signoff_9x9``
R18    make signoff (PASS)   +36.6      0          +7.2      0          0         31,634  5,920       ``r18_release``
R19    make signoff, record  +26.2      0          +9.8      0          0         31,634  5,951       ``r19_release_1_0_1``
R20    make signoff (PASS)   +26.2      0          +9.8      0          0         31,634  5,951       ``r19_release_1_0_1``
R20    --release (PASS)      +26.2      0          +9.8      0          0         31,634  5,951       ``r19_release_1_0_1``
R21    make signoff (PASS)   +36.6      0          +7.2      0          0         31,634  5,920       ``r19_release_1_0_1``
R22    sign-off, --record    +25.7      0          +9.8      0          0         31,737  5,951       ``r22_release_1_1``
R23    make signoff (PASS)   +25.7      0          +9.8      0          0         31,737  5,951       ``r22_release_1_1``
R23    --release (PASS)      +25.7      0          +9.8      0          0         31,737  5,951       ``r22_release_1_1``
R24    make signoff (PASS)   +26.2      0          +9.8      0          0         31,634  5,951       ``r22_release_1_1``
R25    make signoff (PASS)   +36.6      0          +7.2      0          0         31,634  5,920       ``r22_release_1_1``
R26    closure plan at 833   -57.1      n/a        n/a       n/a        n/a       n/a     n/a         ``r26_grade_1200``
R27    grade, sign-off       +27.0      0          +9.0      0          0         32,099  5,999       ``r26_grade_1200``
R28    grade, --record       +26.3      0          +8.8      0          0         32,099  6,005       ``r26_grade_1200``
R29    make signoff (PASS)   +25.7      0          +9.8      0          0         31,737  5,951       ``r26_grade_1200``
R29    grade (PASS)          +26.3      0          +8.8      0          0         32,099  6,005       ``r26_grade_1200``
R30    --release (PASS)      +25.7      0          +9.8      0          0         31,737  5,951       ``r26_grade_1200``
R30    grade, --release      +26.3      0          +8.8      0          0         32,099  6,005       ``r26_grade_1200``
R31    make signoff, 1.1     +25.7      0          +9.8      0          0         31,737  5,951       ``r26_grade_1200``
R32    power, busy window    +26.3      0          +8.8      0          0         32,099  6,005       ``r32_power_1200``
R32    1.1 power, busy       +25.7      0          +9.8      0          0         31,737  5,951       ``r32_power_1200``
R33    breakdown of R28      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r32_power_1200``
R34    flow power figure     n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r32_power_1200``
R35    grade trial p14       +20.3      0          +9.6      0          0         34,049  n/a         ``r32_power_1200``
R36    grade, sign-off       +24.1      0          +7.6      0          0         34,049  6,305       ``r32_power_1200``
R37    grade, sign-off       n/a        n/a        n/a       0          0         34,049  n/a         ``r32_power_1200``
R38    grade, --record       +27.2      0          +7.3      0          0         34,049  6,305       ``r32_power_1200``
R39    grade, DRC seeds      n/a        n/a        n/a       n/a        0         n/a     n/a         ``r32_power_1200``
R40    make signoff, 1.1     +25.7      0          +9.8      0          0         31,737  5,951       ``r32_power_1200``
R40    grade, make signoff   +27.2      0          +7.3      0          0         34,049  6,305       ``r32_power_1200``
R41    --release (PASS)      +25.7      0          +9.8      0          0         31,737  5,951       ``r32_power_1200``
R41    grade, --release      +27.2      0          +7.3      0          0         34,049  6,305       ``r32_power_1200``
R42    make signoff (PASS)   +25.7      0          +9.8      0          0         31,737  5,951       ``r42_release_1_3``
R42    grade, make signoff   +27.2      0          +7.3      0          0         34,049  6,305       ``r42_release_1_3``
R43    --release (PASS)      +25.7      0          +9.8      0          0         31,737  5,951       ``r42_release_1_3``
R43    grade, --release      +27.2      0          +7.3      0          0         34,049  6,305       ``r42_release_1_3``
R44    make signoff, 1.0     +36.6      0          +7.2      0          0         31,634  5,920       ``r42_release_1_3``
R45    make signoff, 1.2     +25.7      0          +9.8      0          0         31,737  5,951       ``r42_release_1_3``
R45    grade, 1.2 build      +26.3      0          +8.8      0          0         32,099  6,005       ``r42_release_1_3``
R46    7x7, final (routed)   +23.8      0          +9.0      0          0         30,403  4,942       ``r46_derivative_7x7``
R47    7x7, --record         +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R48    CI, three levels      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r46_derivative_7x7``
R49    7x7, level sign-off   +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R50    make signoff (cut)    n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r46_derivative_7x7``
R51    CI, three levels      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r46_derivative_7x7``
R52    7x7, --release        +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R53    make signoff (PASS)   +25.7      0          +9.8      0          0         31,737  5,951       ``r46_derivative_7x7``
R53    grade, make signoff   +27.2      0          +7.3      0          0         34,049  6,305       ``r46_derivative_7x7``
R53    7x7, make signoff     +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R54    --release (PASS)      +25.7      0          +9.8      0          0         31,737  5,951       ``r46_derivative_7x7``
R54    grade, --release      +27.2      0          +7.3      0          0         34,049  6,305       ``r46_derivative_7x7``
R54    7x7, --release        +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R55    7x7, mutants seed 3   n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r46_derivative_7x7``
R56    7x7, stage power      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r46_derivative_7x7``
R57    make signoff (PASS)   +25.7      0          +9.8      0          0         31,737  5,951       ``r46_derivative_7x7``
R57    grade, make signoff   +27.2      0          +7.3      0          0         34,049  6,305       ``r46_derivative_7x7``
R57    7x7, make signoff     +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R58    --release (PASS)      +25.7      0          +9.8      0          0         31,737  5,951       ``r46_derivative_7x7``
R58    grade, --release      +27.2      0          +7.3      0          0         34,049  6,305       ``r46_derivative_7x7``
R58    7x7, --release        +31.6      0          +9.2      0          0         26,140  4,868       ``r46_derivative_7x7``
R59    CI, three levels      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r46_derivative_7x7``
R60    probes on 1.4         n/a        n/a        -91.8     n/a        n/a       n/a     n/a         ``r60_release_1_5``
R61    --record              +27.1      0          +9.7      0          0         31,720  5,984       ``r60_release_1_5``
R61    grade, --record       +29.9      0          +7.0      0          0         34,002  6,304       ``r60_release_1_5``
R61    7x7, --record         +31.6      0          +7.4      0          0         26,171  4,878       ``r60_release_1_5``
R62    make signoff (PASS)   +27.1      0          +9.7      0          0         31,720  5,984       ``r60_release_1_5``
R62    grade, make signoff   +29.9      0          +7.0      0          0         34,002  6,304       ``r60_release_1_5``
R62    7x7, make signoff     +31.6      0          +7.4      0          0         26,171  4,878       ``r60_release_1_5``
R63    --release (PASS)      +27.1      0          +9.7      0          0         31,720  5,984       ``r60_release_1_5``
R63    grade, --release      +29.9      0          +7.0      0          0         34,002  6,304       ``r60_release_1_5``
R63    7x7, --release        +31.6      0          +7.4      0          0         26,171  4,878       ``r60_release_1_5``
R64    CI, three levels      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r60_release_1_5``
R65    make signoff (PASS)   +27.1      0          +9.7      0          0         31,720  5,984       ``r60_release_1_5``
R65    grade, make signoff   +29.9      0          +7.0      0          0         34,002  6,304       ``r60_release_1_5``
R65    7x7, make signoff     +31.6      0          +7.4      0          0         26,171  4,878       ``r60_release_1_5``
R66    --release (PASS)      +27.1      0          +9.7      0          0         31,720  5,984       ``r60_release_1_5``
R66    grade, --release      +29.9      0          +7.0      0          0         34,002  6,304       ``r60_release_1_5``
R66    7x7, --release        +31.6      0          +7.4      0          0         26,171  4,878       ``r60_release_1_5``
R67    1.5, new lock (FAIL)  +27.1      0          +9.7      0          n/a       31,720  5,984       ``r67_release_1_5_1``
R67    grade, new lock       +29.9      0          +7.0      0          n/a       34,002  6,304       ``r67_release_1_5_1``
R67    7x7, new lock         +31.6      0          +7.4      0          n/a       26,171  4,878       ``r67_release_1_5_1``
R68    global route, trials  n/a        n/a        n/a       2, 1, 2    n/a       31,720  n/a         ``r67_release_1_5_1``
R68    final (routed)        +19.8      0          +9.8      0          0         31,720  n/a         ``r67_release_1_5_1``
R68    grade, final          +19.4      0          +9.5      0          0         34,002  n/a         ``r67_release_1_5_1``
R68    7x7, final            +21.3      0          +9.0      0          0         26,171  n/a         ``r67_release_1_5_1``
R69    --record              +24.9      0          +9.5      0          0         31,720  5,973       ``r67_release_1_5_1``
R69    grade, --record       +24.7      0          +8.9      0          0         34,002  6,295       ``r67_release_1_5_1``
R69    7x7, --record         +31.2      0          +9.3      0          0         26,171  4,872       ``r67_release_1_5_1``
R70    make signoff (PASS)   +24.9      0          +9.5      0          0         31,720  5,973       ``r67_release_1_5_1``
R70    grade, make signoff   +24.7      0          +8.9      0          0         34,002  6,295       ``r67_release_1_5_1``
R70    7x7, make signoff     +31.2      0          +9.3      0          0         26,171  4,872       ``r67_release_1_5_1``
R71    --release (PASS)      +24.9      0          +9.5      0          0         31,720  5,973       ``r67_release_1_5_1``
R71    grade, --release      +24.7      0          +8.9      0          0         34,002  6,295       ``r67_release_1_5_1``
R71    7x7, --release        +31.2      0          +9.3      0          0         26,171  4,872       ``r67_release_1_5_1``
R72    CI, three levels      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r67_release_1_5_1``
R73    probes, two faults    n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r73_release_1_5_2``
R74    make signoff (PASS)   +24.9      0          +9.5      0          0         31,720  5,973       ``r73_release_1_5_2``
R74    grade, make signoff   +24.7      0          +8.9      0          0         34,002  6,295       ``r73_release_1_5_2``
R74    7x7, make signoff     +31.2      0          +9.3      0          0         26,171  4,872       ``r73_release_1_5_2``
R75    --release (PASS)      +24.9      0          +9.5      0          0         31,720  5,973       ``r73_release_1_5_2``
R75    grade, --release      +24.7      0          +8.9      0          0         34,002  6,295       ``r73_release_1_5_2``
R75    7x7, --release        +31.2      0          +9.3      0          0         26,171  4,872       ``r73_release_1_5_2``
R76    CI, three levels      n/a        n/a        n/a       n/a        n/a       n/a     n/a         ``r73_release_1_5_2``
=====  ====================  =========  =========  ========  =========  ========  ======  ==========  ====================

R4 and R5 are sign-off runs; their slack, area and cell figures are the
sign-off command's. ``signoff.csv`` holds the figures that the command's
``--record`` wrote, from R5 until R10 renewed them. R1 to R3 ran on the RTL before the testbench passed (R3 on commit a0e29be with
the classifier of commit 1d2b790), so their netlists differ from later runs in
the renderer and classifier. The DRC column of R3 is the router's own count.

R7 ran the second review's cases on the RTL of R5 before any fix; it has no
layout. R8 to R11 are the RTL of commit 72e5d31. R8's slack is the layout
tool's own extraction, R9 to R11 are the sign-off command's, and R9 failed
only its ``record`` check against the figures of R5.

R12 to R14 are the 9x9 design, on the RTL of commit 501e91e. R13's figures
are the layout tool's own extraction and its cell count is the placed cells
of the final database; R14's are the sign-off command's, whose cell count is
the synthesized netlist's. R14 failed only ``ir`` until the bumps were fed
over their pads. R15 ran findings K1 and K2 of the 9x9 review on the 7x7 RTL
of commit 72e5d31; it has no layout. R16 renewed ``signoff.csv`` with its
figures, and R17 rebuilt the same design from a clean checkout and passed
every check, the record among them, with 36,712 placed cells. R18 repeated
R17 with the hand-off set and the view check, for release 1.0.

R19 and R20 are release 1.0.1, with the spare cells. R19 failed only its
record check, for want of the new die aspect figure, and its gate-level own
checks lacked a model of the spare flops. A run with ``--record`` on the same
checkout then passed and renewed ``signoff.csv``. R20 rebuilt the same layout
from a clean checkout of the release commit, passed every check, and then
passed the release bars with ``--release``. R21 rebuilt release 1.0 from a
clean checkout of commit 42f5283, to show that it still builds: its final DEF
equals R18's byte for byte, and its figures are R18's.

R22 is release 1.1, the metal-only patch on the layout of release 1.0.1,
whose base layers it rebuilds byte for byte. It ran the sign-off command with
``--record`` on the working checkout, passed every check, and renewed
``signoff.csv``. Its cell count is the synthesized netlist of the 1.1 RTL;
the layout keeps the 37,029 placed cells of 1.0.1. R23 rebuilt the same
layout from a clean checkout of the release commit 654fecd, passed every
check, the record among them, and then passed the release bars with
``--release``. Its first attempt, on commit f53b076, stopped at the patch
stage for want of a file that the working build had made by hand.

R24 rebuilt release 1.0.1 from a clean checkout of commit 826ccb2, to show
that it still builds: its final DEF equals R20's and its figures are R20's.
R25 did the same for release 1.0 from commit 42f5283: its final DEF equals
R18's.

R26 to R28 are the 1.2 GHz grade ``ddc_slice_1200`` at 833 ps, on the RTL of
release 1.1. R26 read R23's layout at 909 ps and counted the endpoints that
833 ps would fail; its WNS is the worst of them against 833 ps. R27 laid the
grade out in trial folders (g1, g2 and t1 to t11 in the record) and ran the
sign-off command on t4, which failed only ``electrical``. R28 signed off t11's
layout with ``--record`` and renewed the grade's rows of ``signoff.csv``.
R29 is ``make signoff`` on a clean checkout of commit ecf2d78, which signs
off both levels: its first row is release 1.1 (``ddc_slice``), rebuilt to
R22's layout byte for byte, its second the grade, rebuilt to R28's.
R30 is ``signoff run --release`` at each level on R29's checkout; both
passed with nothing pending. R31 rebuilt release 1.1 from its commit 654fecd to the same
layout; it failed only ``lock``, since the lock now holds the grade's limits
file.

R32 to R41 are release 1.3, the power of the grade, in
``r32_power_1200``. R32 measured release 1.2's layout and release 1.1's on
the busy window of two 256-row frames (sign-off's ``power`` and ``ir``
alone). R33 and R34 are the breakdown and the calibration of the flow's
power figure on R28's layout, and R35 the trial layouts p1 to p14 (its row is
p14 in the flow). R36 failed only ``rtl`` and R37 only ``clocks``; R38
signed off the release layout with ``--record``, and R39 sampled its DRC
with seeded draws. R40 is ``make signoff`` on a clean checkout of commit
c8ea22c: SIGNOFF PASS at both levels and every own check passing, but the
make rule of the grade's new bad input looked for the wrong verdict and
ended the run with an error; with that rule corrected (de3f3ec) the grade's
bad inputs passed on the same checkout. R41 is ``signoff run --release`` at
each level.

R42 to R45 re-declare release 1.3 at commit d8da753, in
``r42_release_1_3``. R42 is ``make signoff`` on a clean checkout of d8da753
with the lock beside it from the start: SIGNOFF PASS at both levels with the
lock, and the DEFs of R20, R22 and R38 byte for byte. R43 is ``signoff run
--release`` at each level. R44 rebuilt release 1.0 from commit 42f5283 and
R45 release 1.2 from commit ecf2d78; each failed only the lock, which has
grown since, and R45 gave the DEFs of R20, R22 and R28 byte for byte.

R46 to R49 are the 7x7 derivative ``ddc_slice_7x7``, in
``r46_derivative_7x7``. R46 laid it out once from its own synthesis on 357
rows (its row is the flow's routed figures), R47 signed that layout off with
``--record`` and wrote the derivative's rows of ``signoff.csv``, R48 is CI
with the three levels as parallel jobs, and R49 is the derivative's part of
``make signoff`` (SIGNOFF PASS with the record, own checks and bad inputs). R50, ``make signoff`` on a clean checkout of eacbab8, was cut off by a
shutdown of the machine in the derivative's sign-off and gives no figure.
R51 is CI on the landing's clean clone, and R52 passed the derivative's
release bars on R49's layout. R53 is the clean ``make signoff`` of release
1.4 (commit eacbab8) with the lock in place from the start: SIGNOFF PASS at
all three levels, the DEFs of R20, R22, R38 and R46 byte for byte. R54 is
``signoff run --release`` at each level on R53's checkout, and R55 a review
draw of mutants at the derivative with ``--seed 3``, which left one
survivor. R56 is the flow's power figure at the derivative's final
stage, once the rule took the design file's defines. R57 and R58 repeat R53 and R54 on
commit 939f721, which corrects that rule, and name it release 1.4. R59 is CI
on the final landing's clean clone.

R60 to R64 are release 1.5, in ``r60_release_1_5``. R60 ran the new bench
run ``reset_access`` on release 1.4's RTL, where it failed 44 trials at
every level, and probed the shift mode with ``scan_en`` free on release
1.4's grade layout (its hold column is that probe's worst shift hold at SS,
with one test clock). R61 laid out all three levels again and signed each
off with ``--record``, which renewed ``signoff.csv``. Only the fault of the
reset X check failed there, and commit baab685 mends it. R62 is ``make
signoff`` on a clean clone of b512b2b and R63 ``signoff run --release`` at
each level on that checkout. R64 is CI on a clean clone of e3dbe82, which
mends a unit bench case that CI found failing, and R65 and R66 repeat R62
and R63 on e3dbe82, release 1.5.

R67 to R72 are release 1.5.1, in ``r67_release_1_5_1``. R67 rebuilt
release 1.5's layouts byte for byte and ran sign-off's ``sdc`` check on them
beside the new locked limits, which failed at every level on ``reg_clk``'s
setup uncertainty in shift (its figures are R61's). R68 laid the three
levels out again with the new shift constraints; its trial row gives the
1.1 GHz slice's overflow with three routing reserves before the one kept.
R69 signed each level off with ``--record``, which renewed
``signoff.csv``. R70 is ``make signoff`` on a clean clone of b3274a4, R71
``signoff run --release`` at each level on that checkout, and R72 CI on a
clean clone of the same commit, release 1.5.1.

R73 to R76 are release 1.5.2, in ``r73_release_1_5_2``. R73 ran two
one-line faults of the RTL, which CI had passed, against the benches and
CI's function checks before and after the new bench run ``reset_pairing``
and the grade's function checks in CI, and removed each reset assignment
of the derivative's expectation pipeline in turn. R74 is ``make signoff``
on a clean clone of 20cd967, which rebuilt every final DEF byte for byte,
R75 ``signoff run --release`` at each level on that checkout, and R76 CI on
a clean clone of the same commit, release 1.5.2.
