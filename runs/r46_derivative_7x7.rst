R46 to R58: the 7x7 derivative
==============================

The derivative ``ddc_slice_7x7`` is release 1.1's RTL with a 7x7 kernel
(``rtl_7x7/``), laid out at 909 ps as a hard macro of its own with four SRAM
macros. It builds into ``build/ddc_slice_7x7`` with ``make
LEVEL=ddc_slice_7x7``, and ``flow/derivative_7x7.tcl`` holds its settings.
The outline is derived in the floorplan notes, section The 7x7 derivative.

R46: first layout
-----------------

Before the derivative's RTL was there, the first build's 7x7 RTL (commit
72e5d31) with its top renamed ran through the new level from synthesis to
the hand-off views on 356 rows, and through sign-off's slack, electrical,
clocks, placement, grid and routing checks, all of which passed (+36.0 ps
setup, +8.9 ps hold). That showed the level's make rules, names and macro
plan to work before the real netlist came.

The derivative's RTL synthesized to 26,144 cells (5,353 registers, 3,972
um2 of cells, SLVT 4.2%), and the outline followed from it at 357 rows. Each
stage ran once, with no setting changed on the way:

=================  ==========  =========  ==========  ========  ============
Stage              Setup WNS   Hold WNS   Util.       Overflow  Router
                   (ps, SS)    (ps, FF)                         violations
=================  ==========  =========  ==========  ========  ============
synthesis          +5 (est.)   n/a        n/a         n/a       n/a
placement          +25.0       n/a        52.9%       n/a       n/a
clock tree         +14.6       +10.0      53.7%       n/a       n/a
global route       +19.8       +10.2      n/a         0         n/a
detailed route     +23.8       +9.0       54.1%       0         0
ECO                +23.8       +9.0       54.1%       0         0
=================  ==========  =========  ==========  ========  ============

Synthesis took 9 s, the floorplan and placement 30 s, and the tree,
routing, ECO, fill and views 2 minutes, on 4 threads.

The timing at placement is the flow's, with scan flops, clock gates, the 5%
derates and the uncertainty at SS (27 ps setup, 8 ps hold). The worst setup
paths after placement:

=====================================================  =================  ==========
Path                                                   Unit, stage        Slack (ps)
=====================================================  =================  ==========
``line_total[1]`` to ``pending[1]``                    tracker, edge 10   +25.0
``gradients_s3`` to ``context_s4``                     classifier, 4      +27.0
``weight_y_t`` to ``aligned_t_s8``                     aligner, capt. 4   +31.9
``tap[164]`` to ``gradients_s3``                       window to          +33.6
                                                       classifier, 3
``tap[292]`` to ``g_group[4].sum_s3``                  renderer, 3        +33.6
=====================================================  =================  ==========

The ECO stage found the routed slack above its margins and repaired only
slew and load on the extracted wires, which added no cell. The tree has 293
buffers, 208 to 223 ps of latency and 15 ps of skew on ``clk``.

=====================================  =====================
Figure                                 R46 (final layout)
=====================================  =====================
Die                                    197.10 x 98.55 um, 19,424 um2, 357 rows
Placed cells                           30,403, 308 of them spares in 22 clusters
Cell area with taps                    4,942 um2 (utilization 54.1%)
Flops                                  5,375, on 16 chains (15 x 350 or 351, 85)
SLVT, LVT, RVT cells                   4.5%, 15.3%, 80.1%
Wire length                            226,487 um
=====================================  =====================

R47: sign-off
-------------

The first run, before the testbench took the kernel size, failed only the
checks that run the bench (bench, coverage, mutants, gatesim, power, ir,
the bench figures of goals and one fault) and record. With the bench
merged, R47 ran the whole command with ``--record`` on the same layout:

::

    signoff run signoff/ddc_slice_7x7.toml --out build/so_d7_r2 -j 8 --record
    SIGNOFF PASS ddc_slice_7x7: 30 passed; not applicable: frozen, antenna, levels, record

in 27 minutes, while other runs shared the machine.

==================================  ======================
Figure                              R47
==================================  ======================
Setup WNS at SS, function mode      +31.6 ps
Setup WNS at SS, shift mode         +184.0 ps
Hold WNS at FF                      +9.2 ps
Clock skew, port skew (clk)         15.3 ps, 6.3 ps
Clock slew at the registers (TT)    33.8 ps
Synthesized cells                   26,140
Power, busy window                  29.0 mW (17.5 of it the four macros)
Static drop, VDD and VSS            0.98% (6.8 mV), 1.05% (7.4 mV)
Latencies, captured and coverage    7 and 11 cycles
DRC, router, opens, shorts          0 (40 of 200 windows)
Faults                              11 of 11 planted faults caught
==================================  ======================

The drop peaks on VDD at the clock buffer of the coverage macro at its
north end (19.7, 96.9 um), farthest from the bump rows, and on VSS in the
classifier.

The project's own checks all passed on the final layout and each failed on
its bad input (``make LEVEL=ddc_slice_7x7 own-checks bad-inputs``):

::

    SLVT share 4.5% (limit 35.0%)
    utilization 54.1% (target 54%, band 50% to 58%)
    scan shift: 16 passed, 0 failed
    reset X check: 466 samples, 0 with res_valid or reg_ack unknown
    test=workload: passed  (and the other eleven bench runs on the final netlist)
    PASS: the reset assertion reaches only the reset synchronizers
    latency table: every arithmetic stage of the coverage path uses 70% of the period or more
    views agree: 231 ports, each once in LEF, ddc_slice_7x7_ss.lib, ddc_slice_7x7_ff.lib, netlist, pin order
    spare cells: 308 in 22 clusters, 1.02% of the other 30099 cells, 0 used by a patch; 0 faults
    PORT TIMING CHECK PASSED: 1812 port arcs at 2 corners, none optimistic, least margin 1.00 ps

The arithmetic stages of the coverage path (edges 3 to 10) use 92 to 97% of
the period.

Sign-off's DRC checks 40 of the die's 200 windows of 9.855 um, a draw that
``--seed`` changes. Beside R47's own draw we ran the check alone on the same
layout with seeds 2 to 7, each in its own output folder:

::

    signoff run signoff/ddc_slice_7x7.toml --only drc --seed N --out OUT_N -j 8
    python3 scripts/drc_windows.py OUT_1/drc ... OUT_7/drc --die 197.1 98.55 --grid 20 10

=========  ======================  ======================
Draw       Windows not drawn       Windows checked in all
           before
=========  ======================  ======================
R47        40                      40
seed 2     23                      63
seed 3     18                      81
seed 4     10                      91
seed 5     8                       99
seed 6     9                       108
seed 7     6                       114
=========  ======================  ======================

Every draw passed with no violation, so 114 of the 200 windows (57%) are
clean. Each draw took about nine minutes on 8 cores.

R49 then ran ``make LEVEL=ddc_slice_7x7 level-signoff`` on commit 6006ad0,
the level's part of ``make signoff``: the stages were up to date, the
sign-off command ended ``SIGNOFF PASS ddc_slice_7x7: 31 passed; not
applicable: frozen, antenna, levels``, the record check included, every own
check passed and each failed on its bad input, in 25 minutes.

A comment edit in the derivative's settings file later rebuilt every
layout stage from the floorplan, and the placed and final DEF, the final
netlist and the hand-off views came out byte for byte as before.

The other levels
----------------

The new level leaves the stages of ``ddc_slice`` and ``ddc_slice_1200``
as they were. ``make -n -B`` of every stage, view, own check, bad input and
sign-off target at both levels prints the same command lines before and
after the change, and each stage hashes the same scripts, since the
derivative's settings file is left out of the other levels' stamps. In
``make -pn`` only the definitions differ that expand to the same text
(``SYNTHESIZE``, ``EQ_JOB_COPY``), and the new level's own variables and
targets. The synthesis script now takes a top: release 1.1's RTL
synthesized with the old and the new script gave the same netlist byte for
byte.

R48: CI with three levels
-------------------------

``make ci`` now runs the three levels as parallel jobs. On a clean clone of
commit c8185f2 with an empty HOME, pinned to 8 of the 15 cores (``taskset
-c 0-7 .ci/run``) while other runs loaded the machine, it took 1,062 s:

=================  ==================================================  ========
Level              Content                                             Ended
=================  ==================================================  ========
ddc_slice_1200     synthesis, placement, floorplan check, early run,   7 min
                   reset check, proof of the placed netlist
ddc_slice_7x7      function checks (bench, coverage, mutants), then    10 min
                   the grade's steps
ddc_slice          model tests, unit benches, function checks, base    18 min
                   layers, patch, patch check, reset check, proof
=================  ==================================================  ========

Every check of every level passed. The rule's last line then failed
although no level had: it listed the failed levels with ``ls *.failed``,
which ends in an error when there are none, and the Makefile's shell stops
on it. The next commit lists the folder instead; with no level and with a
level that does not exist the rule now ends with ``CI passed`` and ``CI
failed: nolevel``. The aim of 20 minutes is met on 8 cores, and release
1.1's part alone now sets the time.

R51: CI on the landing
----------------------

``.ci/run`` on a clean clone of commit eacbab8 (the derivative merged, and
the model test extended to its cases), with an empty HOME and no core
pinning, while R45 and R50 shared the machine. It ended with ``CI passed:
ddc_slice ddc_slice_1200 ddc_slice_7x7`` in 1,044 s. The grade's part ended
after 5 minutes, the derivative's after 8 and release 1.1's after 17.

R52: release bars of the derivative
-----------------------------------

``signoff run signoff/ddc_slice_7x7.toml --release`` on the derivative's
layout (final DEF ``02dbe890...``, the layout of R46 that R49 and R53
rebuilt), with 6 jobs, in 21 minutes:

::

    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

The report is marked release and lists nothing pending.

R50: clean build, cut off
-------------------------

``make signoff`` on a clean checkout of eacbab8, with an empty HOME and the
locked limits beside it from the start. Both 9x9 levels passed (SIGNOFF
PASS with 32 checks each, every own check passing and failing on its bad
input); the machine was shut down during the derivative's sign-off, so the
run has no verdict and gives no figure. R53 repeated it.

R53: clean build of release 1.4
-------------------------------

``make signoff`` on a clean checkout of eacbab8, with an empty HOME and the
locked limits beside it from the start, in 92 minutes while the release
runs of R54 and a mutant draw (R55) shared the machine. It exited 0:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels
    every own check failed on its bad input

Every level passed the lock, and every own check passed on the built layout
before it was seen to fail on its bad input. At the derivative:

::

    SLVT share 4.5% (limit 35.0%)
    utilization 54.1% (target 54%, band 50% to 58%)
    scan shift: 16 passed, 0 failed
    reset X check: 466 samples, 0 with res_valid or reg_ack unknown
    PASS: the reset assertion reaches only the reset synchronizers
    latency table: every arithmetic stage of the coverage path uses 70% of the period or more
    views agree: 231 ports, each once in LEF, ddc_slice_7x7_ss.lib, ddc_slice_7x7_ff.lib, netlist, pin order
    spare cells: 308 in 22 clusters, 1.02% of the other 30099 cells, 0 used by a patch; 0 faults
    PORT TIMING CHECK PASSED: 1812 port arcs at 2 corners, none optimistic, least margin 1.00 ps

and the twelve bench runs on the final netlist passed. The final DEFs equal those of
the earlier runs byte for byte:

==========================  ==================  ==========
DEF                         sha256 (start)      Equal to
==========================  ==================  ==========
1.1 GHz base layers         ff64e7c3fcb80be1    R20
1.1 GHz patched layout      b5c7cdd1a1987a4d    R22
1.2 GHz grade               478c967d69cfe4f9    R38
7x7 derivative              02dbe8909c9d66d7    R46, R49
==========================  ==================  ==========

R54: release bars at three levels
---------------------------------

``signoff run CONFIG --release -j 4`` at each level on R53's checkout, each
started once ``make signoff`` had printed that level's verdict:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

in 42, 44 and 30 minutes. Each report is marked release, and
``signoff/pending`` lists nothing, so no item is open at any level.

R55: a review draw of mutants
-----------------------------

``signoff run signoff/ddc_slice_7x7.toml --only mutants --seed 3 -j 3`` on
a clone of commit 18a01a1 (the design of eacbab8), in 196 s. The draw passed
both bars: 30 of 30 mutants caught over all modules, and 19 of 20 in
control logic, with one more proved to change no output and replaced. One
survived:

::

    survivor 98 (control): rtl/ddc_aligner.sv:128: u_stream_control.capture_valid_s5
      inverted in 'capture_valid_s5 && last_column', in the logic of
      u_aligner.u_above_last_gate.enable

The register behind that gate keeps the pixel of column 511 of the line
above. ``last_column`` stays set from that pixel until the next line's first
captured pixel, and the captured pixel registers load only on
``cap_valid``. The mutant therefore loads the register in the cycles after
column 511 in which ``cap_valid`` is low, with the same held pixel that the
design loaded one cycle earlier, and it is read only with a valid pixel at
column 511 of the next line. By the pairing rule (specification, section
Derivative with a 7x7 kernel), captured pixel (r, 511) is paired with
pixel j = 517 of its coverage line, the line's last, in cycle 517 of that
line's period, and captured pixel (r+1, -1) with pixel j = 5 of the next
coverage line, which starts at least 528 cycles after the line before it.
At least fifteen cycles with ``cap_valid`` low therefore follow every
captured line, as at 9x9 (pixels 519 and 7 of lines of 520). A stream with no such cycle breaks the pairing and
blocks the results until the next frame, whose first captured line loads
the register again. So no stream within the specification shows the mutant
in a result word, and no test of the bench catches it; the bench does not
check result words while ``res_valid`` is low, whose value the
specification leaves open. This is reasoning, not a proof: the sign-off
command's proof did not decide the mutant within its time, and no own proof
was run. The mutant sits in the aligner that every level shares, so the same
holds at 9x9.

R56: the flow's power figure at the derivative
----------------------------------------------

``make LEVEL=ddc_slice_7x7 stage-power STAGE=final`` on R53's build failed
at commit eacbab8 before any gate run: the RTL run of the window read the
derivative's file list without the bench defines of its design file, so the
bench looked for the module ``ddc_slice``. Commits 51ec773 and 939f721 give
that run a file list that starts with the defines; the command lines of
every sign-off, CI, layout, view and own-check target at the three levels
(``make -n -B``) are the same before and after them. With the two commits
applied to R53's checkout, the rule ran on the derivative's final stage in
126 s, over the first 30 us of the window (8,096 to 38,096 ns), with every
cell pin annotated:

===============  ============  ============
Logic power, mW  flow, final   sign-off R53
===============  ============  ============
total            10.92         11.50
clock group      2.78          2.87
sequential       5.49          5.83
combinational    2.65          2.80
===============  ============  ============

The flow reads 5.1% under sign-off (0.949), against 0.934 on the grade's
release layout. At the grade the same rule, run on R53's build, read
12.12 mW of logic power at ``final`` as in R34, so the change left its
figure as it was. The flow's figure is one of logic power, as in R34: its SRAM
part (9.50 mW at the derivative, against sign-off's 17.50 mW) was not
compared and its difference not traced.

R57 and R58: release 1.4 at commit 939f721
------------------------------------------

Commits 51ec773 and 939f721 correct the rule of the flow's power figure
(R56) after eacbab8, so release 1.4 is named at 939f721 and built again
from it. R57 is ``make signoff`` on a clean checkout of 939f721, with an
empty HOME and the locked limits beside it from the start, in 87 minutes
while the release runs of R58 shared the machine. It exited 0:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels
    every own check failed on its bad input

Every own check passed at each level before it was seen to fail on its bad
input, and the four final DEFs are those of R53 byte for byte
(``ff64e7c3...``, ``b5c7cdd1...``, ``478c967d...``, ``02dbe890...``: R20,
R22, R38 and R46). ``make LEVEL=ddc_slice_7x7 stage-power STAGE=final`` on
R57's build, from the commit as it is, read 10.916 mW of logic power, as in
R56.

R58 is ``signoff run CONFIG --release -j 4`` at each level on R57's
checkout, each started once ``make signoff`` had printed that level's
verdict:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

in 37, 44 and 32 minutes. Each report is marked release, and ``signoff/pending``
lists nothing.

R59: CI on the final landing
----------------------------

``.ci/run`` on a clean clone of commit f98a11d (release 1.4 and its
records), with an empty HOME and nothing else running on the machine. It
ended with ``CI passed: ddc_slice ddc_slice_1200 ddc_slice_7x7`` in 881 s.
The grade's part ended after 4 minutes, the derivative's after 6 and
release 1.1's after 15.
