R19 to R21: release 1.0.1
=========================

Release 1.0.1 keeps the RTL of commit 501e91e and the floorplan of release
1.0, and adds 364 spare cells, timing models with the block's derates, the
hand-off views kept in ``handoff/`` and checked against each build, the whole
testbench on the final netlist as an own check, and the outline goals of the
specification's limits.

Layout with spare cells
-----------------------

The placement stage adds 26 clusters of 14 spare cells after global
placement, scan stitching and repair (floorplan notes, section Spare cells).
Global placement is therefore R18's. Legalizing the spares moved their
neighbours by up to 3.2 um, and every stage after it differs from R18. The
worst setup path moved from the classifier's half-plane sum into
``defect_s10`` to the renderer's group sums (``coverage_window.tap`` into
``g_group[4].sum_s3``), and setup fell from +36.6 to +26.2 ps. We did not
separate the spares' share of that from the usual difference between two
routed layouts, since both meet timing. Hold rose from +7.2 to +9.8 ps.

==================================  ==================  ==================
Figure                              R18 (release 1.0)   R19 and R20
==================================  ==================  ==================
Setup WNS at SS, function mode      +36.6 ps            +26.2 ps
Setup WNS at SS, shift mode         +159.5 ps           +144.5 ps
Hold WNS at FF                      +7.2 ps             +9.8 ps
Synthesized cells                   31,634              31,634
Placed cells                        36,712              37,029 (364 spares)
Cell area (um2)                     5,920               5,951
Utilization                         53.7%               53.8%
Die (um), aspect                    233.28 x 116.64     233.28 x 116.64, 2.00
Workload power                      34.6 mW             34.5 mW
IR drop, VDD and VSS                1.84%, 1.69%        1.79%, 1.55%
Port skew at SS (clk)               8.4 ps              7.2 ps (limit 45.5)
SLVT share                          6.3%                7.0%
DRC, router, opens, shorts          0                   0
==================================  ==================  ==================

R19
---

R19 ran ``make signoff`` on a clean checkout of commit 8b0272b. The sign-off
command passed 28 checks and failed one:

::

    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL ddc_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

The new goal's figure had no record yet. The scan shift and reset checks
stopped before simulating, because the spare flops are the first
``DFFHQNx1`` of the final netlist and the kit builds its model on a primitive
that the gate-level file list refuses:

::

    DFFHQNx1_ASAP7_75t_R is built on the kit primitive altos_dff_err; give it a project model

Commit 8e3b29d adds a project model of ``DFFHQNx1``, after which both checks
passed on R19's netlist (16 chains shifted, 466 reset samples with no
unknown). A sign-off run of its own with ``--record`` on the same checkout
then ended ``SIGNOFF PASS ddc_slice: 28 passed; not applicable: lock, frozen,
antenna, levels, faults, record`` and renewed ``runs/signoff.csv``. A
``--release`` run cannot also record, so it waited for R20.

DRC windows
-----------

The sign-off command checks DRC on 58 of the die's 288 windows (24 columns
by 12 rows of 9.72 um), drawn by a seed. We ran the drc check alone with
seeds 2 to 9 on the same layout, each in its own output folder, and listed
the windows with ``scripts/drc_windows.py`` (column and row from the south-west
corner). Every run passed with no marker outside the rules that stock blocks
break. The draw favours windows with many shapes, so each seed adds fewer new
ones, and together the nine runs checked 165 windows (57%). The 123 never
drawn lie mostly over the six macros (rows 7 to 11) and in the empty strip
along the east edge (column 23).

::

    R19, default draw: 58 windows, 58 not drawn before
      2,4 3,2 4,2 4,3 4,6 5,2 5,6 5,7 6,3 6,4 6,5 7,4 8,1 8,2 8,4 8,5 9,1 9,2
      9,3 9,4 9,5 9,10 10,1 10,2 10,3 10,5 11,0 11,1 11,2 11,3 11,4 11,5 11,6
      12,1 12,2 12,5 12,6 13,4 15,0 15,1 16,7 17,1 17,2 17,7 17,8 18,0 18,1 18,2
      18,3 18,4 19,2 19,3 19,4 19,6 20,4 21,1 21,2 22,1
    seed 2: 58 windows, 33 not drawn before
      1,2 1,8 1,10 2,2 4,8 5,3 5,5 5,6 6,4 6,5 7,4 8,1 8,3 8,6 9,1 9,4 9,5 10,2
      10,4 10,5 11,0 11,1 11,3 11,6 11,7 11,8 12,1 12,5 12,6 13,0 13,2 13,4 13,5
      13,6 14,1 14,2 14,4 15,4 16,0 16,6 16,8 17,2 17,3 17,4 17,6 17,10 18,0
      18,1 18,2 18,3 19,1 19,2 20,0 20,5 21,1 21,3 21,5 21,6
    seed 3: 58 windows, 24 not drawn before
      2,2 2,4 2,5 5,2 5,6 5,7 6,2 6,4 7,2 8,1 8,2 8,4 8,5 8,6 8,10 9,4 9,6 10,0
      10,3 10,4 10,5 10,11 11,0 11,3 11,6 11,8 11,9 12,0 12,2 12,3 12,4 12,9
      12,10 13,3 13,4 13,5 13,6 13,11 14,0 14,1 14,6 15,0 15,2 16,6 16,9 17,2
      17,6 18,1 18,2 18,3 20,0 20,1 21,0 21,1 21,2 21,4 21,11 22,0
    seed 4: 58 windows, 13 not drawn before
      1,0 2,2 2,3 2,5 2,9 5,3 5,7 6,2 6,3 6,4 8,3 8,5 8,6 9,2 9,5 9,6 9,8 10,4
      10,5 10,7 11,0 11,1 11,2 11,3 11,4 11,6 11,7 12,0 12,3 12,4 12,5 13,2 13,4
      13,6 14,0 14,1 15,0 15,1 15,8 16,0 16,7 16,9 16,10 17,3 17,5 17,6 17,8
      18,5 19,6 20,0 20,2 20,6 20,7 21,0 21,3 21,4 22,0 22,2
    seed 5: 58 windows, 6 not drawn before
      0,4 2,2 2,3 2,5 3,2 4,8 5,2 5,3 5,7 6,2 6,3 6,4 7,2 7,3 8,1 8,6 9,2 9,3
      9,4 9,5 9,10 10,1 10,2 10,4 10,6 10,7 11,3 11,4 11,6 11,7 11,9 12,6 13,1
      13,2 13,3 13,5 14,1 14,6 15,8 16,0 16,2 16,6 16,7 16,10 17,2 17,5 18,1
      18,2 18,3 18,5 19,2 19,5 20,2 20,4 20,6 21,0 21,3 22,0
    seed 6: 58 windows, 10 not drawn before
      0,3 1,5 2,7 4,2 5,2 5,3 5,6 7,2 7,4 8,3 8,4 8,5 9,5 9,6 10,3 10,5 10,6
      11,1 11,3 11,4 11,9 12,0 12,3 12,4 12,5 12,6 13,4 13,5 13,7 13,8 13,10
      14,1 14,2 15,0 15,1 15,5 16,0 16,1 16,8 16,9 17,0 17,1 17,5 18,1 18,2 19,1
      19,3 19,6 20,1 20,2 20,3 20,4 20,5 20,6 21,1 21,2 21,4 21,6
    seed 7: 58 windows, 8 not drawn before
      2,5 5,2 5,3 5,4 5,5 5,7 6,2 6,4 6,5 6,6 7,1 7,3 8,3 8,5 8,6 9,0 9,4 9,5
      9,6 10,0 10,3 11,2 11,4 11,6 11,7 12,4 12,5 12,6 13,5 14,0 14,2 14,5 14,6
      15,0 15,1 15,3 15,7 16,1 16,6 16,7 16,10 17,5 17,7 17,9 17,10 18,2 18,3
      18,5 19,4 19,6 20,3 20,4 20,6 21,1 21,2 21,6 22,0 22,2
    seed 8: 58 windows, 6 not drawn before
      1,5 2,2 3,2 3,3 4,2 5,6 6,4 7,2 7,4 8,3 8,4 8,5 8,6 9,0 9,5 9,6 10,1 10,5
      10,9 11,1 11,4 11,6 11,7 12,1 12,2 12,3 12,4 12,7 13,2 13,3 13,6 13,7 14,0
      14,3 14,6 16,1 16,4 16,7 16,10 17,1 17,6 17,7 18,1 18,3 18,4 18,5 19,5
      20,1 20,3 20,4 21,1 21,2 21,3 21,4 21,5 22,1 22,2 22,4
    seed 9: 58 windows, 7 not drawn before
      2,2 2,3 2,7 3,2 5,4 5,7 6,2 6,6 7,4 7,5 8,2 8,5 8,9 9,1 9,4 9,9 9,10 10,0
      10,3 10,5 10,6 11,2 11,3 11,6 11,7 11,8 11,9 12,1 12,3 12,4 12,5 13,3 13,4
      13,7 14,2 14,6 15,0 16,0 16,3 16,5 16,7 16,10 17,0 17,1 17,3 17,10 18,1
      18,2 18,4 18,5 19,0 19,1 20,3 20,5 21,2 21,3 21,5 23,8
    all runs: 165 of 288 windows (57%)


Gate-level mismatch
-------------------

The simulation of release 1.0's netlist that had mismatched was set up again
as described: the testbench, the final netlist and the kit's typical cell
models. With the project's macro models all twelve bench runs passed, and a
dump of all 6,475 registers in every cycle of run ``workload`` equalled the
RTL's. With the kit's macro models the result words went unknown from
captured pixel (0, 0) of each frame. The first register to differ was
``u_kernel_bank.coefficients`` at bench cycle 9506, the first kernel load,
because the kit's ``fakeram7_64x256`` is an empty black box. With only the
kit's line buffer models the first difference was in
``u_coverage_window.next_pair_even`` at cycle 10014, because they OR each
write into the old word. The netlist is therefore sound, and the set-up was
at fault (design review, finding 19). ``make gate-sim-check`` now runs the
whole bench on the final netlist with the kit's logic cell models and the
project's macro models, in about 3.5 minutes. It fails on a netlist in which
``u_aligner.aligned_t_s8[0]`` takes the data input of its neighbour (run
``workload``, A_T off by one).

R20: release run
----------------

R20 ran ``make signoff`` on a clean checkout of commit 826ccb2, which adds to
R19's commit the spare flop model, the whole-bench gate-level check, the
renewed record and the documents. Its final DEF is byte for byte R19's, and
its DRC used the same 58 windows. It took 28 minutes on 15 cores with 8
sign-off jobs.

::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 1092 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddc_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in that clean clone, which had no copy of the
locked limits beside it. The goals hold the die area (27,209.8 um2, at most
27,210) and the aspect (2.00, 1.99 to 2.01). The own checks passed on the
same layout:

::

    SLVT share 7.0% (limit 35.0%)
    utilization 53.8% (target 54%, band 50% to 58%)
    scan shift: 16 passed, 0 failed
    reset X check: 466 samples, 0 with res_valid or reg_ack unknown
    test=workload: passed  (and the eleven other bench runs)
    PASS: the reset assertion reaches only the reset synchronizers
    latency table: every arithmetic stage of the coverage path uses 70% of the period or more
    views agree: 231 ports, each once in LEF, ddc_slice_ss.lib, ddc_slice_ff.lib, netlist, pin order, with one direction, all on the south edge in the same west-to-east order
    spare cells: 364 in 26 clusters, 0.99% of the other 36671 cells; 0 faults
    PORT TIMING CHECK PASSED: 1812 port arcs at 2 corners, none optimistic, least margin 1.00 ps

Each then failed on its bad input, among them the new ones:

::

    MISMATCH run workload cycle 13748: res_valid 1 expected 1, captured pixel (0, 4), fields differ: D_T A_T
    spare check: spare_00_inv_0 is INVx2_ASAP7_75t_R, the mix has INVx1_ASAP7_75t_R
    PORT TIMING CHECK FAILED: 1425 optimistic arcs, 0 missing, unmeasured or unread
    every own check failed on its bad input

What the sign-off command sampled or estimated, from its notes in R20:

* DRC ran on 58 of the 288 windows, the R19 draw (section DRC windows).
* The RTL comparison proved all but 132 of 20,681 compare points, which rest
  on 20,000 random cycles (``u_aligner.aligned_r_s8`` and others).
* Paths through the SRAMs, the power and the IR drop are estimates, because
  the SRAM views are typical only.
* One set of RC rules serves the slow and the fast corner.
* Power comes from a run without cell delays, so glitch power is left out.
* The crossing check searched the function mode only, and checks structure,
  not Gray coding, pulse widths or data stability.

Release bars
------------

``signoff run --release`` then ran on the same checkout, with the
specification's locked limits beside it so that the lock was compared too. It
took 23 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out and nothing
pending. It drew the same 58 DRC windows as R20 and left the same 132 compare
points to random cycles, so the sampling notes above hold for it too.

Release 1.0 rebuilt
-------------------

R21 ran ``make signoff`` on a clean checkout of commit 42f5283, release 1.0,
in 27 minutes. Its final DEF equals R18's byte for byte, and it ended
``SIGNOFF PASS ddc_slice: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` with R18's figures (setup +36.6 ps, hold +7.2 ps).
Every own check passed and failed on its bad input. The clone had no locked
limits beside it. Beside the specification's present limits, that commit's
limits file, which lacks the outline goals, would fail ``lock``.
