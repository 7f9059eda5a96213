R67 to R72: reg_clk's uncertainty in the shift mode
===================================================

Release 1.5 timed both clock pins in the shift mode as one clock named
``clk`` with 27 ps of setup uncertainty (``constraints/shift.sdc``, at every
level). The specification's clock table gives ``reg_clk`` 300 ps of setup
uncertainty in every mode, so every register of the ``reg_clk`` domain (the
register port's front end and the 85 flops of chain 15) and every port timed
against it was judged in shift with 273 ps less setup margin than the
specification requires. Sign-off did not see it, because the limits' entry
for ``clk`` came first and bound the shared clock. The locked limits now put
the ``reg_clk`` entry first, with no value changed (commit 32160c3).

Release 1.5.1 gives each clock pin a 10 ns clock of the same waveform with
its own uncertainty, leaves the two related, and lays every level out again,
because the clock tree stage repairs hold in the shift mode.

R67: release 1.5 against the new lock
-------------------------------------

The layouts of release 1.5 were rebuilt from commit e3dbe82's files in an
empty folder (``/var/cache/b15``), and gave the final DEFs of R61 and R65
byte for byte (base layers ``ff64e7c3...``, ``ddc_slice`` ``00cc0322...``,
``ddc_slice_1200`` ``597138b8...``, ``ddc_slice_7x7`` ``f5dbeddd...``). With
the three new limits files beside them, ``signoff run CONFIG --only sdc``
failed at every level on the one item:

::

    FAIL  sdc          22 of 23 items passed
            fail uncertainty/shift: clk setup: 0.027 ns (above 0 and at least 0.3)

R68: the new constraints and layouts
------------------------------------

``constraints/shift.sdc`` (commit ea6c6dd) creates ``clk`` on the ``clk``
pin and ``reg_clk`` on the ``reg_clk`` pin, both 10 ns, with setup
uncertainty 27 and 300 ps and hold 8 ps, and no clock groups or exceptions
between them, so the paths between the domains are timed in one period as
before. The register port's ports and chain 15's scan ports count from
``reg_clk``'s mean clock arrival, as in the function mode; ``scan_en``, the
other chains' ports and the pixel ports count from ``clk``'s. On the new
layouts, sign-off's timing report in shift at SS shows 300 ps of clock
uncertainty on the paths that end at ``reg_clk`` registers (``scan_en`` to
``u_register_port.u_done_synchronizer.first_stage``, slack +6.56 ns) and
27 ps on those that end at ``clk`` registers.

Each level was laid out again from its own netlist in an empty folder
(``/var/cache/b16``). The clock tree stage's hold repair, in both modes,
added fewer buffers than in release 1.5, since the register port's outputs
no longer count their hold from the mean arrival of the ``clk`` tree, which
reaches its registers about 150 ps after the ``reg_clk`` tree reaches its
own (219 against 72 ps at SS):

=======================  =============  =============  =============
Flow figure              ``ddc_slice``  grade          derivative
=======================  =============  =============  =============
hold buffers, tree       1,446 (1,531)  1,629 (1,706)  1,344 (1,440)
hold buffers, route      1,030 (1,039)  912 (937)      728 (701)
routed, after the ECO    +19.8 / +9.8   +19.4 / +9.5   +21.3 / +9.0
router violations        0              0              0
=======================  =============  =============  =============

(release 1.5's figures of R61 in brackets; routed setup at SS and hold at
FF in ps, function mode, on the flow's extraction.)

The grade and the derivative routed at the first try. The 1.1 GHz slice's
global route did not, each time below the south-west corner of the
reflected kernel macro, where the kernel tables' read buses run to the
staging register's multiplexer, past the staging registers, and where M5
straps at x = 120.18 and 120.37 um take horizontal tracks on M2 to M4:

===========================================  ================================
Reserve on M2 / M4 (others as release 1.1)   Overflow (tracks)
===========================================  ================================
0.25 / 0.15 (release 1.1's)                  2 on M4 at the first route,
                                             x = 119.7 to 120.3, y = 63.8
                                             to 66.7 um
0.25 / 0.10                                  0, then 1 after repair at x =
                                             119.7 to 120.3, y = 65.0 um
0.20 / 0.10                                  0, then 2 after repair at x =
                                             116.3 to 116.9, y = 62.7 um
0.10 / 0.0 (the grade's)                     0, then 0; no router violation
===========================================  ================================

The last is in ``flow/slice_1100.tcl``. The congestion report of each
overflow named the read data of both kernel macros (``u_kernel_bank``'s
``rd_out``) on their way to the staging multiplexer, the staging registers'
nets and the shift mode's hold and repair buffers. The grade had met the
same crowding in release 1.5 (run R61) with the same reserve.

The final DEFs (sha256, start): ``ddc_slice`` ``82995f1c051b2953``,
``ddc_slice_1200`` ``8c43e284298ddae9``, ``ddc_slice_7x7``
``8ee7401aa30a848d``; the base layers of release 1.0.1 ``ff64e7c3fcb80be1``
as before. The LEFs, pin orders, scan chains and spare lists came out equal
to release 1.5's; the netlists, timing models and both SDC files are new.

``signoff run CONFIG --only sdc,constrained,exceptions,crossings,slack,clocks``
then passed at every level (23, 19, 3, 7, 42 and 16 items). Sign-off's
crossings check found the same listed crossings in both modes.

R69: the record runs
--------------------

``signoff run CONFIG --record -j 4`` at each level, the three side by side,
on R68's layouts (commit ea6c6dd and the hand-off views of 3f5ab93):
SIGNOFF PASS with 31, 31 and 30 checks, the record not applicable while it
is written (``ddc_slice``: antenna, levels and record; the derivative also
frozen). It renewed ``runs/signoff.csv`` (commit b3274a4).

==============================  =============  =============  =============
Figure                          ``ddc_slice``  grade          derivative
==============================  =============  =============  =============
setup at SS, function (ps)      +24.9 (+27.1)  +24.7 (+29.9)  +31.2 (+31.6)
setup at SS, shift (ps)         +870.2         +771.5         +892.9
hold at FF, function (ps)       +9.5           +9.1           +9.3
hold at FF, shift (ps)          +9.5           +8.9           +9.3
placed cells                    37,267         40,035         30,430
utilization                     53.9%          55.1%          54.1%
SLVT share                      6.3%           7.5%           4.6%
power, busy swath (mW)          38.43          38.66          29.04
logic power (mW)                13.67          12.77          11.53
drop VDD / VSS                  1.96 / 1.73%   1.31 / 1.29%   0.89 / 0.97%
port skew at SS, clk (ps)       9.3            11.0           10.9
crossings (listed, unlisted)    1,430, 0       1,430, 0       1,430, 0
exceptions, excepted ends       9, 1,138       9, 1,138       9, 1,138
DRC windows (sign-off draw)     58 of 288      58 of 288      40 of 200
==============================  =============  =============  =============

(release 1.5's function-mode setup of R61 in brackets.) The shift setup
figure is at every level the bound of one compute period on ``rst_n`` to the
register port's compute reset pair. The clocked paths in shift keep more
than 6.5 ns: into ``reg_clk`` registers, with the 300 ps, the worst is
+6.73, +6.69 and +7.14 ns (``scan_en`` to the register port), and into
``clk`` registers +6.52, +6.55 and +7.02 ns (``scan_en`` to clock gates). The
slice's and the grade's function-mode setup is a little lower than in
release 1.5 because the placement and the hold buffers changed, not the
function mode's constraints. ``make LEVEL=... port-timing-report`` found all
1,830 arcs of each level's models 1.00 ps or more beyond flat timing, and
the writer's own models of the slice fail the same comparison with 1,402
optimistic arcs. The hand-off SDC files read back alone with 2,582 endpoint
slacks in function mode and 2,533 in shift at the slice.

Against release 1.5's layouts, the supply nets' shapes (the DEF's special
nets) are the same at all three levels, so M8, M9, V7 and V8 do not change.
At the 1.1 GHz slice ``scripts/layer_changes.py`` counts 684,468 changed
routed shapes on M2 to M7 and V1 to V6, and the cells move.

R70 to R72: release 1.5.1 at commit b3274a4
-------------------------------------------

Commit b3274a4 holds R69's record. R70 is ``make signoff`` on a clean clone
of b3274a4, with an empty HOME and the locked limits beside the clone from
the start, the three levels side by side with four jobs each. It exited 0
in 47 minutes, while R71 and R72 shared the machine:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels
    every own check failed on its bad input

The record check passed at each level against R69's figures. The final
DEFs are those of R68 byte for byte, and the base layers R20's
(``ff64e7c3...``). Among the own checks, every chain shifted (16 of 16),
the reset assertion reached only the synchronizers and the register port's
front end, the port timing check passed 1,830 arcs at each level with a
least margin of 1.00 ps, the view check found 231 ports in the same order
in every view, and the whole bench passed on each final netlist; on their
bad inputs the same checks failed, at the slice with 15 of 16 chains, 1,267
register inputs reached, 1,402 optimistic arcs and two pins swapped in the
pin order.

R71 is ``signoff run CONFIG --release -j 3`` at each level on R70's
checkout, started once its layouts and views were built:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

in 38, 42 and 31 minutes. Each report is marked release, and
``signoff/pending`` lists nothing.

R72 is ``.ci/run`` on a clean clone of b3274a4 with an empty HOME. It ended
with ``CI passed: ddc_slice ddc_slice_1200 ddc_slice_7x7`` in 396 s, while
R70 shared the machine.

Not run in this round: further DRC seeds on the new layouts (every run used
sign-off's own draw, 58 of 288 windows at the 9x9 levels and 40 of 200 at
the derivative), a review draw of mutants with another seed, the flow's
power figure (``make stage-power``), and rebuilds of releases 1.0 to 1.4
from their commits.
