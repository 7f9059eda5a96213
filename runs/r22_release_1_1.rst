R22 and R23: release 1.1
========================

Release 1.1 reports an early coverage line start as a line error (design
review, finding 20) and reads ID 0x0DDC0103. The chip holds the base layers of
release 1.0.1, so the change is made in metal only, on the spare cells of
1.0.1. The RTL of stream control and the register file changed; nothing else
did.

Base layers
-----------

``make base`` builds the base layers in ``build/base`` from the RTL of 1.0.1
(``base/files.f``, which takes the two changed files from ``base/rtl/``) with
the full flow, as release 1.0.1 was built. Its final DEF equals that of run
R20 byte for byte (SHA-256 ``ff64e7c3...``). Synthesis and layout of the base
took 1 minute 56 seconds on 15 cores.

Patch plan
----------

``scripts/eco_patch.py`` compares the base's final netlist with the netlist
synthesized from the 1.1 RTL on 4,096 random patterns, at the next-state
input of every register, every macro input and every output. Four registers
differ (``access_read_data[8]``, ``expect_spoiled_s2``, ``frame_spoiled``,
``line_error_s2``) and ten are new (``start_timer``). Their fan-in cones in
the new netlist, cut at nets whose values the base already has, hold 26 cells
and read 12 base nets. The ID bit needs no cone: its new function is the old
one ORed with a base net.

Synthesis maps the cones onto the spare kinds alone, with each input's
arrival in the base layout as its input delay and 200 ps of the period kept
for the wires between clusters. It gave 46 gates (14 NOR2, 13 NAND2, 12 INV,
7 AO22) besides the ten flip-flops.

Every cluster holds one spare flip-flop, so the timer takes ten clusters. The
ten clusters nearest the line check (about x 58, y 19 um) lie within 63 um of
it and hold 90 spare gates, so the patch fits the spares in reach and no
all-layer change is needed. ``scripts/eco_assign.py`` places the patch on the
nearest free spares, shortening the patch's wires by swaps, and taps each
base value on the net that scores best on arrival plus 1 ps a micron.

The first layout of the patch connected 56 spares. The timer's reset and
load terms crossed three x1 gates in a row, each driving five to eight loads
spread over up to 100 um, and sign-off found:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst spare_12_nand2_1/B 0.3286 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.006964 ns (at least 0), u_reset_synchronizer.u_third/QN to spare_04_flop_0/D

A mapping with a fanout limit of three made 55 gates, spread wider, and
missed setup by 51 ps in the layout tool, so it was dropped. The fix was to
drive every patch net longer than 30 um from a spare BUFx2 next to its
driver. That took 11 buffers, and the patch paths then had 84 ps or more in
the layout tool. The patch stage now fails on any slew over 320 ps; on the
first patch it stopped with 7 pins over.

=============================  ======================  ======================
Patch                          First (56 spares)       Release (67 spares)
=============================  ======================  ======================
Setup WNS at SS (sign-off)     -7.0 ps (patch path)    +25.7 ps (renderer)
Slew over 320 ps               6 pins                  none
Nets rerouted                  81                      92
=============================  ======================  ======================

Metal-only change
-----------------

The patch stage (``flow/patch.tcl``) reads the base's final database,
reconnects the spares' pins from their tie cells to the patch's nets and the
four changed registers' data pins to the patch's outputs, destroys the wires
of every net that gained or lost a pin, and routes them again incrementally.
Fill stays. Detailed routing took under two seconds and left no violation.
Sign-off's frozen check compared the result with the base's final DEF:

==========================  =======
Frozen figure (R22)         Value
==========================  =======
cells_added                 0
cells_removed               0
cells_resized               0
cells_moved                 0
nets_rerouted               92
==========================  =======

Base layers, placement, pins, pin order, outline, M8 and M9 all had 0
changes. The check needed no ``except`` entry for the used spares, because it
compares cells and their places, which the patch keeps. ``scripts/layer_changes.py``
counts the routed shapes that changed by layer:

=======  =======  =====  ====
Layer    Removed  Added  Nets
=======  =======  =====  ====
M2       208      294    91
M3       116      234    80
M4       17       168    48
M5       9        190    36
M6       1        79     27
M7       0        33     15
V1       160      225    91
V2       128      240    80
V3       21       142    48
V4       10       128    36
V5       2        81     27
V6       0        66     15
=======  =======  =====  ====

M1 and every layer below it, V7, M8 and M9 are unchanged, so twelve masks
change (M2 to M7, V1 to V6).

R22
---

R22 ran the sign-off command with ``--record`` on the working checkout after
the hand-off views were renewed. It passed every check (30, lock included)
and wrote ``runs/signoff.csv``:

::

    PASS  frozen       7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 793 s
            note: not a full proof: 129 of 20711 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1199 s
    SIGNOFF PASS ddc_slice: 30 passed; not applicable: antenna, levels, faults, record

==================================  =====================  =====================
Figure                              R20 (release 1.0.1)    R22 (release 1.1)
==================================  =====================  =====================
Setup WNS at SS, function mode      +26.2 ps               +25.7 ps
Setup WNS at SS, shift mode         +144.5 ps              +97.5 ps
Hold WNS at FF                      +9.8 ps                +9.8 ps
Synthesized cells                   31,634                 31,737
Placed cells                        37,029 (364 spares)    37,029 (364 spares)
Cell area (um2)                     5,951                  5,951
Utilization                         53.8%                  53.8%
Workload power                      34.5 mW                34.5 mW
IR drop, VDD and VSS                1.79%, 1.55%           1.79%, 1.55%
Port skew at SS (clk)               7.2 ps                 7.2 ps (limit 45.5)
Latency, coverage / captured        11 / 7 cycles          11 / 7 cycles
DRC, router, opens, shorts          0                      0
==================================  =====================  =====================

The worst function-mode path is the renderer's group sum, as in R20, and 0.5
ps worse. The worst shift-mode path is now the register port's address into
``access_read_data[8]`` through the ID patch, timed against the 909 ps bound
between the two clocks. Synthesized cells count the 1.1 netlist, which
``equiv`` compares with the patched layout; the layout's own cells are those
of 1.0.1.

Own checks on the same layout
-----------------------------

* ``make patch-check`` found every register input and output of the patched
  netlist equal to the resynthesized netlist on 4,096 patterns (7,867
  points). On the base's netlist it fails with 14 points that differ.
* The equivalence checker proved the patched netlist equal to the 1.1 RTL in
  22 s, once the ten spare flip-flops carried their RTL names in its copy of
  the netlist. With them unnamed it gave no answer after 816 s.
* The whole testbench ran on the patched netlist with the kit's cell models
  (``make gate-sim-check``): all twelve runs passed, ``line_starts`` among
  them, in 2 minutes 44 seconds.
* The latency stage table still meets 70% on every arithmetic stage. Edge 2
  now ends at ``expect_spoiled_s2`` through the patch (809.6 ps used,
  716.0 ps in R20).
* ``make patch-scan-report``: the ten patch flip-flops are on no scan chain
  (10 of 6,501), and 23 of the patch's 57 gates drive only them, so scan
  reaches neither. 48 of the 57 have an input that only those flip-flops
  drive.

R23
---

R23 ran ``make signoff`` on a clean checkout of commit 654fecd, beside the
locked limits, with an empty HOME. Its first attempt, on commit f53b076,
stopped at the patch stage: ``scripts/eco_patch.py`` did not write the list
of tap nets that the arrival step reads, which the working build had made by
hand. Commit 654fecd writes it. The second attempt rebuilt the base layers
to R20's final DEF byte for byte (SHA-256 ``ff64e7c3...``) and the patched
layout to R22's (``b5c7cdd1...``), and took 31 minutes:

::

    PASS  frozen       7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddc_slice: 31 passed; not applicable: antenna, levels, faults

Its figures equal R22's. Every own check passed, and each failed on its bad
input, among them the patch check on the base's netlist (14 points differ)
and the stream cases of the early line start on the RTL of 1.0.1
(``model_case`` and ``lines,spoiled_end,line_starts`` fail).

``signoff run --release`` on the same checkout then took 20 minutes:

::

    SIGNOFF PASS ddc_slice: 31 passed; not applicable: antenna, levels, faults

The report is marked as a release run, with nothing pending.

DRC windows
-----------

The sign-off command checks DRC on 58 of the die's 288 windows of 9.72 um,
drawn by a seed. The patch's removed and added wires run through 43 windows
(``scripts/layer_changes.py --windows 9.72``). We ran the drc check alone with
seeds 2 to 9 on the patched layout, each in its own output folder. Every run
passed, and together with R22's draw they checked 165 windows, 37 of the
patch's 43 among them (``scripts/drc_windows.py --wanted``):

::

    all runs: 165 of 288 windows (57%)
    wanted windows checked: 37 of 43
      not checked: 2,6 3,4 4,1 4,4 5,1 6,1

R24 and R25
-----------

R24 ran ``make signoff`` on a clean checkout of commit 826ccb2 (release
1.0.1) beside the locked limits, to show that the release still builds from
its commit. Its final DEF equals R20's, it passed 30 checks, and every own
check passed and failed on its bad input. It took 27 minutes.

R25 did the same for release 1.0, on a clean checkout of commit 42f5283
without the locked limits beside it (its limits file predates the outline
goals). Its final DEF equals R18's byte for byte, it passed 28 checks, and
every own check passed and failed on its bad input, in 24 minutes.

What was not checked
--------------------

* DRC was not run on six of the 43 windows that the patch's wires touch
  (above). The draw is random, and the windows were not chosen for the
  patch.
* The patch's placement minimizes an estimate of wire length, not delay.
  Timing is known only after the patch is routed.
* The patch check is random simulation. The proofs are sign-off's
  ``equiv`` and the equivalence checker.
