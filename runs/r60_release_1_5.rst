R60 to R66: compute reset and scan enable
=========================================

Release 1.5 mends two faults that every level shared, one in the RTL and
one in the constraints, and lays each level out again:

* The register port could raise ``reg_ack`` while the compute logic was in
  reset. Its front end acknowledged on the synchronized done alone, and
  nothing of the compute reset reached the ``reg_clk`` domain, so a done
  raised just before ``rst_n`` fell could be acknowledged after the reset
  had begun. The write was then lost, or a read returned a value from
  before the reset.
* ``scan_en`` was timed in no mode. Both modes held it by case analysis (0
  in ``func``, 1 in ``shift``), so its delays against both clocks bounded
  nothing, the clock tree stage took its paths out of the hold repair, and
  the timing models had no arc on it.

R60: the faults on release 1.4
------------------------------

The bench run ``reset_access`` (commit f02b935) locks ``reg_clk`` to
exactly 11 ``clk`` periods (12 at 833 ps), so that the crossing repeats,
and sweeps ``rst_n`` one ``clk`` period at a time, with pulses of one to
four ``clk`` edges, across the acknowledge of a FOCUS write and of a GAIN
read. On the register port of release 1.4 it failed at every level:

==================  ======  ======  =====================================
Level               Trials  Failed  Failing positions (request edge +n)
==================  ======  ======  =====================================
``ddc_slice``       320     44      write +26 to +31, read +24 to +31
``ddc_slice_1200``  344     44      the same, three edges later
``ddc_slice_7x7``   320     44      as ``ddc_slice``
==================  ======  ======  =====================================

::

    MISMATCH run reset_access: FOCUS write, 2-edge rst_n pulse at request edge +32:
      reg_ack rose before edge +36, after the compute reset began, and FOCUS reads
      00000000 after it, expected 00000003
    MISMATCH run reset_access: GAIN read, 4-edge rst_n pulse at request edge +24:
      reg_ack rose before edge +33, after the compute reset began, and the read gave
      08120c02, expected the reset value 04000400

The shift mode was probed with ``scan_en`` free on the grade's layout of
release 1.3, rebuilt from release 1.4's commit byte for byte, with sign-off's
timing checks (``--only timing``):

* With both clocks kept asynchronous and each of ``scan_en``'s delays
  excluded from the other clock's registers by a false path, ``constrained``
  failed. Each delay reaches the other domain, sign-off takes every such
  path for a crossing that needs a bound of one compute period, and a 2 ns
  port delay cannot meet one. False paths remove the bound. ``slack``
  failed hold at two scan flops by up to 45.3 ps at SS (``scan_en`` to
  ``u_alignment_tracker.accumulator_carry[2][5]``), and ``electrical`` found
  no buffer at the ``scan_en`` port.
* With both clock pins timed as one 10 ns test clock, ``constrained``,
  ``sdc``, ``clocks``, ``exceptions`` and ``crossings`` passed. ``slack``
  showed what the layout had never been repaired for: hold at SS missed by
  up to 91.8 ps on 166 endpoints between the domains (``access_request`` to
  the request synchronizer), and by 22 ps on 30 of the 122 ``reg_rdata``
  and ``reg_ack`` output paths at FF.

The release takes the second form, and the integration notes ask the chip
to drive both clock pins from one test clock in shift and capture.

R61: the new layouts and their record runs
------------------------------------------

Each level was laid out from its own netlist with the flow of commits
a0f941e to 0a7685d: the clock tree stage repairs hold in both modes at once,
with a scene of the shift mode at each corner, and placement buffers
``scan_en`` at its port. The 1.1 GHz slice is laid out in full for the first
time since release 1.0.1 (see the commit of 0a7685d for why a metal-only
patch cannot carry the change), with the spares kept at release 1.1's
places. The base layers still rebuild to R20's final DEF byte for byte.

The grade's first layout overflowed global routing by two tracks, on two
gcell edges over the staging registers in the middle of the die, where the
hold buffers between the domains land. A lower routing reserve over that
region alone overflowed by 114 tracks at its edge; M2 at 0.10 and M4 at 0.0
everywhere routed with no overflow, and is in ``flow/grade_1200.tcl``.

The flow's own figures (setup at SS and hold at FF in ps, on its
estimated or extracted wires, function mode; the shift mode's hold is
repaired at the tree stage only):

=======================  =============  =============  =============
Stage                    ``ddc_slice``  grade          derivative
=======================  =============  =============  =============
placement, setup         +17.8          +21.5          +18.5
tree, after repair       +15.8 / +10.0  +11.5 / +10.0  +20.7 / +10.0
global route, repaired   +18.3 / +10.1  +15.3 / +10.2  +19.6 / +10.1
ECO, extracted           +21.1 / +9.9   +23.7 / +6.8   +27.1 / +8.7
final                    +20.9 / +9.9   +23.3 / +6.8   +26.9 / +8.7
hold buffers, tree       1,531          1,706          1,440
hold buffers, route      1,039          937            701
ECO cells added          4              1              0
router violations        0              0              0
=======================  =============  =============  =============

Each level took three to four minutes from synthesis to the final
database on four threads. Two builds from empty folders (``/var/cache/b13``
and ``b14``) gave the same four final DEFs byte for byte:

=====================  ==================
DEF                    sha256 (start)
=====================  ==================
base layers (1.0.1)    ff64e7c3fcb80be1
``ddc_slice``          00cc03228e5f6771
``ddc_slice_1200``     597138b820e9d895
``ddc_slice_7x7``      f5dbedddfa8d37b3
=====================  ==================

Each level was then signed off with ``signoff run CONFIG --record -j 4``,
the three side by side, which renewed ``runs/signoff.csv``:

==============================  =============  =============  =============
Figure                          ``ddc_slice``  grade          derivative
==============================  =============  =============  =============
setup at SS, function (ps)      +27.1          +29.9          +31.6
setup at SS, shift (ps)         +868.2         +799.8         +892.4
hold at FF, function (ps)       +9.7           +7.0           +8.8
hold at FF, shift (ps)          +9.7           +7.0           +7.4
placed cells                    37,357         40,113         30,499
utilization                     53.9%          55.2%          54.1%
SLVT share                      6.7%           8.0%           4.9%
power, busy swath (mW)          38.43          38.73          29.04
logic power (mW)                13.67          12.84          11.53
drop VDD / VSS                  1.95 / 1.72%   1.31 / 1.29%   0.89 / 0.97%
port skew at SS, clk (ps)       9.5            11.1           10.7
exceptions, excepted ends       9, 1,138       9, 1,138       9, 1,138
DRC windows (sign-off draw)     58 of 288      58 of 288      40 of 200
==============================  =============  =============  =============

Every check passed at every level but one: the fault
``register_reset_removed`` found the reset X check passing on its bad
netlist. With the front end's compute reset pair, ``rst_n`` alone clears
the request, so a register-port reset synchronizer cut off from
``reg_rst_n`` no longer leaves ``reg_ack`` unknown while both resets are
asserted. Commit baab685 cuts the pair off too, and ``--only faults`` then
passed at every level (12, 12 and 11 entries); the check fails on the new
bad netlist with 406 of 466 samples unknown at the derivative. ``make
LEVEL=... port-timing-check`` passed at each level with 1,830 arcs and a
least margin of 1.00 ps, and the spare check found the 364 spares of the
1.1 GHz slice at release 1.1's places, none used.

R62 and R63: the release candidate b512b2b
------------------------------------------

Commit b512b2b adds the record of R61 to the commits before it. R62 is
``make signoff`` on a clean clone of b512b2b, with an empty HOME and the
locked limits beside the clone from the start, the three levels side by
side with four jobs each. It exited 0 in 70 minutes (655 CPU minutes):

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels
    every own check failed on its bad input

The record check passed at each level against R61's figures. Every own
check passed at each level before it was seen to fail on its bad input;
the new bad input, the register port with its compute reset tied off,
fails the bench run ``reset_access`` at the first trial that catches the
fault (a FOCUS write with a one-edge pulse at request edge +29). The final
DEFs are those of R61 byte for byte (``ff64e7c3...`` for the base layers,
``00cc0322...``, ``597138b8...`` and ``f5dbeddd...``). Sign-off's crossings
check found 6 reset crossings, the two synchronized handshake bits and
1,422 qualified crossings, each under its listed scheme and none unlisted,
in both modes at every level.

R63 is ``signoff run CONFIG --release -j 4`` at each level on R62's
checkout, started once ``make signoff`` had printed that level's verdict:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

in 57, 74 and 40 minutes, while CI and R65 shared the machine. Each report
is marked release, and ``signoff/pending`` lists nothing.


R64: CI
-------

``.ci/run`` on a clean clone of commit c6ece1c, with an empty HOME, failed
at the 1.1 GHz slice's unit benches after 9 minutes: the register path
bench waited for ``access_request`` to rise while ``rst_n`` was asserted,
which the new front end no longer does, and stopped with no ``reg_ack`` for
TRACK_STEP. ``make signoff`` runs no unit bench, so R62 did not see it.
Commit e3dbe82 changes that case of the bench (its commit message gives
the case), and R64, ``.ci/run`` on a clean clone of e3dbe82 with an empty
HOME, ended with ``CI passed: ddc_slice ddc_slice_1200 ddc_slice_7x7`` in
1,112 s while R63 and R65 shared the machine (load average about 25 on 15
cores).

R65 and R66: release 1.5 at commit e3dbe82
------------------------------------------

Commit e3dbe82 differs from b512b2b in the register path's unit bench,
which no sign-off or own-check target reads, and in documents, so release
1.5 is named at e3dbe82 and built again from it. R65 is ``make signoff`` on
a clean clone of e3dbe82, with an empty HOME and the locked limits beside
the clone from the start. It exited 0 in 98 minutes (599 CPU minutes), while
R63 and R64 shared the machine at first and R66 later:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels
    every own check failed on its bad input

Its four final DEFs are those of R61 and R62 byte for byte. R66 is
``signoff run CONFIG --release -j 4`` at each level on R65's checkout,
started while R65's own checks ran:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

in 60, 53 and 53 minutes. Each report is marked release, and
``signoff/pending`` lists nothing.

Not run in this round: further DRC seeds on the new layouts (every run
used sign-off's own draw, 58 of 288 windows at the 9x9 levels and 40 of
200 at the derivative), a review draw of mutants with another seed, the
flow's power figure (``make stage-power``), and rebuilds of releases 1.0
to 1.4 from their commits.
