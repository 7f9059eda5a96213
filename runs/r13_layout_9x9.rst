R13: first layouts of the 9x9 design
====================================

The netlist of R12 (commit 501e91e) was taken through the flow on a floorplan
for six macros and an outline of 424 rows (233.28 x 116.64 um), derived in the
floorplan notes. Two faults stopped the first passes, one in the clock tree
stage and one at global routing. Both were fixed at their cause, and the
resulting layout routed clean.

Clock tree stage: hold repair on the scan enable
------------------------------------------------

The first pass placed at +18.1 ps and left the clock tree stage at -383 ps:

::

    [INFO RSZ-0046] Found 6248 endpoints with hold violations.
    ...   0 |  -272.959 | -326105.994 | u_alignment_tracker.accumulator_sum\[3\]\[4\]$_SDFF_PP0_/SE
    [INFO RSZ-0032] Inserted 1077 hold buffers.
    [INFO RSZ-0094] Found 6526 endpoints with setup violations.
    ...   0 | -2153.766 | ... | u_coverage_window.g_edge\[1\].stored\[54\]$_DFF_P_/SE
    [INFO RSZ-0051] Resized 11967 instances: 1957 up, 0 up match, 1040 down, 8970 VT
    worst slack max -383.0

The stage frees ``scan_en`` for the hold repair, so that the scan inputs get
their hold buffers. Timed free, the enable itself became a data path into every
scan flop's SE pin, with the register port's 2 ns scan budget against the
909 ps ``clk``. The repair buffered the enable for hold, then tried to win
back that path's setup by slowing thousands of cells to RVT, which broke the
function paths. The enable is static in both modes, so its own paths are now
false in that repair (``flow/cts.tcl``); the scan inputs are still repaired.

==========================  ==========  ==========
After the clock tree stage  Before fix  After fix
==========================  ==========  ==========
Setup WNS                   -383.0 ps   +21.9 ps
Setup TNS                   -21,657 ps  0
Hold WNS (FF)               +9.9 ps     +10.0 ps
Hold buffers added          1,191       1,345
==========================  ==========  ==========

Global routing: overflow under the reflected kernel macro
---------------------------------------------------------

With the clock tree fixed, global routing stopped on the flow's own rule of no
overflow, always in one column of gcells at x = 114 to 115 um:

::

    violation type: Horizontal congestion
        srcs: net:_06777_ net:_06839_ ... net:_07796_ ...
        comment: capacity:21 usage:21 congestion:1
        bbox = (114.5700, 65.5500) - (115.1400, 66.1200) on Layer -

The nets were the read data of both kernel macros on their way to the staging
register's multiplexer, which the placer puts under the reflected kernel
macro, and the staging register's write data to the kernel macros. They all
turn under that macro's south-west corner, and the column holds a pair of M5
straps, whose via stacks at every row take horizontal tracks on M2 to M4. A
change in the RTL that chose the kernel row beside the macros gave the same
flat netlist, because synthesis merges the two multiplexers, and was dropped.

Each layout below was taken to global route on the same netlist (the floorplan
notes, section Placement and routing, give the full list):

===============================================  ===========================
Layout (each on the one before, unless noted)    Overflow, first route and
                                                 after repair (tracks)
===============================================  ===========================
first floorplan, density 0.62                    7
routability-driven placement                     3
density 0.56, captured macro moved out from      0, then 1
under the reflected kernel macro
layer reserve of 15% on M4, M5 and M7            0, then 0
captured macro's pins turned west, to face its   1
logic (the floorplan check asks for it)
reflected kernel macro 2.7 um east, its west     0, then 0
edge between two M5 strap columns
===============================================  ===========================

Result
------

The last layout, with the settings now committed, ran from the netlist to the
final database in two and a half minutes on four threads:

=============================  ==============
Figure (layout tool's own      R13
extraction)
=============================  ==============
Setup WNS / TNS at SS          +27.2 ps / 0
Hold WNS at FF                 +7.2 ps
Global route overflow          0, 0
Router violations              0
Utilization, routed            53.7%
Placed cells                   36,642
Scan chains                    15 x 425 or 426, 85
=============================  ==============

The sign-off command's logic, timing, layout and deck checks on this layout
are in run R14.

Coverage macros: side by side or facing
---------------------------------------

Both arrangements were placed on the R12 netlist (floorplan notes, section
Macros). Facing macros saved 8% of the wiring on the macro pins but placed
2.4 ps worse and overflowed the trial route as much, so the side by side
arrangement stays.
