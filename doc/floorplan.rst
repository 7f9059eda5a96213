Floorplan of ddc_slice
======================

``ddc_slice`` is one flat hard macro in ASAP7 with six SRAM macros and all of
its ports on the south edge. These notes give the outline, the macro and pin
positions, the power grid and the scan chains, and the reasons for each. The
numbers live in ``flow/settings.tcl``, and the layout scripts in ``flow/``
build the floorplan, the power grid, the scan swap and the placement from
them. The tools that run each stage are listed in the Tools notes, section
Steps.

Outline
-------

The die is a 2:1 rectangle with its long edge south. We size it so that the
routed, scan-inserted design comes out near 54% utilization, counted as
standard cells, taps and macros over the core, with fill and decap left out.

The synthesized netlist gives the cell area. The rest is added as follows:

* The scan swap turns every DFFHQNx1 (1.08 um wide) into an SDFHx1 (1.35 um),
  which adds 0.073 um2 a flop.
* Placement repair, the clock tree, hold repair at FF and repair on global
  routes add about 10% to the cell area of the scan netlist. The sign-off
  notes for ASAP7 (``signoff help closing``, section "asap7, at 20,000 cells
  and more") give 8 to 24% from the scan netlist to routing, the more the
  further timing was missed, and this placement meets setup.
* About two BUFx2 (0.073 um2 each) go on each of the 1,142 timed SRAM inputs.
* Taps and end caps are TAPCELL (0.029 um2), about 3,800 of them.

The 9x9 netlist of run R12 (31,640 cells, 6,475 registers) gives:

========================================  ==============
Item                                      Area (um2)
========================================  ==============
Synthesized standard cells                4,797
Scan swap (6,469 flops)                   472
Repair, tree and routing (10%)            527
SRAM hold buffers                         167
Taps and end caps                         109
Macros (2 x 1,404 + 702 + 3 x 1,556)      8,180
Routed total                              14,252
Core at 54%                               26,393
========================================  ==============

The rows are 0.27 um high and the sites 0.054 um wide, and the core sits
1.08 um (20 sites) inside the die on every side. With R rows and 10 R + 40
sites, the core is 0.54 R + 2.16 by 0.27 R um and the die is exactly twice as
wide as it is high. The smallest R that holds 26,393 um2 is 424, which gives a
core of 231.12 x 114.48 um (26,459 um2) and a die of 233.28 x 116.64 um.
``core_rows`` in the settings is the only number to change when the netlist
grows.

The specification's first estimate, a core of 27,000 to 29,300 um2, assumed
35,000 to 41,000 synthesized cells. The netlist has 31,640, so the core is a
little below that range. The 7x7 design of runs R1 to R11 had 356 rows
(196.56 x 98.28 um).

Macros
------

The SRAM signal and supply pins are all on one vertical edge (M4), so the
macros are only mirrored (MY turns their pins east), never rotated. The
scripts find each macro by its master and its instance name.

=======================  ===================  ============  ======  =====  =============  ================
Memory                   Macro                Size (um)     Orient  Pins   Setting (x     Placed lower
                                                                    face   um, y)         left (um)
=======================  ===================  ============  ======  =====  =============  ================
coverage, lines k-8..5   ``fakeram_256x128``  16.72 x 84.0  MY      east   0.0, north     1.080, 31.536
coverage, lines k-4..1   ``fakeram_256x128``  16.72 x 84.0  MY      east   27.54, north   28.620, 31.536
transmitted kernel       ``fakeram7_64x256``  33.25 x 46.8  MY      east   62.1, north    63.180, 68.736
reflected kernel         ``fakeram7_64x256``  33.25 x 46.8  R0      west   116.1, north   117.180, 68.736
boundary table           ``fakeram7_64x256``  33.25 x 46.8  R0      west   172.8, north   173.880, 68.736
captured line buffer     ``fakeram_256x64``   16.72 x 42.0  R0      west   150.12, 14.04  151.200, 15.120
=======================  ===================  ============  ======  =====  =============  ================

* The two coverage line buffer macros are flush with the north edge at the
  west end of the core, side by side with their pins east. The eastern one
  faces the window logic directly. The western one reaches it through a
  10.8 um channel (its halo and hold band and a little more) and over its
  neighbour on M5 to M7, which the macros leave free.
* The two kernel macros sit on the north edge over the renderer and face each
  other across a 20.8 um channel, which holds the coefficient load and part of
  the table access. Both read the same row at a frame start, and each feeds
  the products of its own channel below it.
* The boundary table sits on the north edge over the classifier, its pins west
  into the classifier's products.
* The captured line buffer stands 14 um above the south edge of the core, in
  the gap between the reflected kernel macro and the boundary table, with its
  pins west towards the captured input registers and the aligner. Below a
  north macro it would leave only a 10 um passage for the east-west wiring
  (see Placement and routing).

Every macro origin is on the site grid in x and on the M4 track pitch
(0.048 um) in y, so that its pins meet the M4 tracks.

Coverage macros: side by side or facing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both coverage macros are 84 um tall in a core of 114.5 um, so they cannot be
stacked. We placed the same netlist with both arrangements and compared the
half-perimeter length of the nets on each macro's signal pins
(``scripts/macro_wires.py`` on the placed DEF, 170 nets a macro):

================================  ================  ================  =========
Arrangement                       Lines k-8 to k-5  Lines k-4 to k-1  Placed
                                  total (mean)      total (mean)      WNS
================================  ================  ================  =========
side by side, pins east           7,193 um (42.3)   5,768 um (33.9)   +28.0 ps
facing across a 27.6 um channel   6,172 um (36.3)   5,707 um (33.6)   +25.6 ps
================================  ================  ================  =========

Facing saves 8% of the macro wiring. It puts the window logic in the channel,
though, and moves the kernel macros and the boundary table about 10 um east,
and its placed timing and trial global route were no better. The window
registers sit at the renderer's pre-add in both (5 um a net on average), so
the 810-bit window itself is short either way. We keep the simpler side by
side arrangement, whose pin edges both face the rest of the design.


Halos and hold bands
--------------------

* Rows are cut 1.62 um (six rows) from every macro edge, so no standard cell
  comes closer.
* Along each pin edge a band 5.4 um wide, as tall as the macro, is a partial
  placement blockage at 50% density. Global placement leaves it half empty,
  so that the hold buffers that the SRAM inputs need at FF land next to the
  pins.
* Each SRAM input needs about two BUFx2 at FF, 0.15 um2. The busiest edge
  (a 64x256 table, 264 inputs on 46.8 um) then needs 39 um2 of the 135 um2
  that the band keeps free.

The detailed placer treats a partial blockage as a full one, so the placement
script removes the bands after global placement. The room they kept stays.

Placement and routing
---------------------

Global placement is timing and routability driven, at a target density of
0.56, a little above the routed utilization, so that the logic spreads over
the core. The global router keeps a share of each layer's tracks for the
detailed router: a quarter on M2 and M3, where pin access crowds, 15% on M4,
M5 and M7, and none on M6, which is the only horizontal layer over the
macros.

The first 9x9 layouts overflowed by one to seven tracks, always in one column
of gcells at x = 114 to 115 um, under the south-west corner of the reflected
kernel macro. The congestion report named the table buses: the read data of
both kernel macros on their way to the staging register's multiplexer under
that macro, and the staging register's write data on their way back. The
column coincides with a pair of M5 straps, whose M2 to M5 via stacks at every
row take horizontal tracks on M2 to M4. The fixes, each tried at global
route on the same netlist:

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
logic
reflected kernel macro 2.7 um east, its west     0, then 0
edge between two M5 strap columns
===============================================  ===========================

On the layout with the captured macro's pins west, moving the reflected
kernel macro 2.7 um west instead left the overflow in the same strap column.
A partial placement blockage under the corner, a wider channel between the
kernel macros, a density of 0.50 and the reflected kernel macro mirrored north
to south each left one or two tracks, so none of them is kept.

Pins
----

Every port is on the south edge, on M5. M4 and M6 are horizontal in ASAP7 and
can only serve the east and west edges, and M5 is the platform's vertical pin
layer. From west to east the groups are the coverage stream (``cov_*``), the
captured stream (``cap_*``), ``clk`` and ``rst_n``, the result (``res_*``), the
register port (``reg_*``, with ``reg_clk`` and ``reg_rst_n``) and scan
(``scan_*``). Within a group, ports keep the netlist's order, least
significant bit first.

``clk`` sits at the middle of the edge. The two stream groups share the west
half and the other four groups the east half, each spread evenly with three
empty slots between groups. Each pin goes on the first free M5 track at or
beyond its place. Tracks under the core's M5 straps are skipped, because a pin
there could only leave sideways. The placement stage writes the result to
``build/layout/pin_order.txt`` (port, edge, x in um).

Power grid
----------

==========  ==========  ==========  ==========  ================================
Layer       Direction   Width (um)  Pitch (um)  Role
==========  ==========  ==========  ==========  ================================
M1, M2      rails       0.018       0.54        row rails (the platform's)
M5          vertical    0.12        5.4         straps (the platform's)
M6          horizontal  0.288       5.4         straps (the platform's)
M7          vertical    0.544       21.6        joins M6 to M8
M8          horizontal  1.6         21.6        mesh
M9          vertical    1.6         21.6        mesh, block supply pins
==========  ==========  ==========  ==========  ================================

* The pdngen vias above M6 need a cut pitch, or they break the deck's cut
  spacing: 0.078 um between M6 and M7, and 0.114 um between M8 and M9.
* M8 and M9 carry no signals. The routing layers stop at M7
  (``signal_layers`` M2-M7, as the limits file asks).
* The platform gives M8 and M9 no resistance, which stops the drop analysis,
  so the layout gives them the extraction rules' values (8.4e-3 and 8.9e-3
  in ``set_layer_rc``).
* The SRAM supply pins are M4 stripes across each macro. Each macro gets its
  own grid of M5 straps (0.12 um wide, 2.7 um pitch) with M4 to M5 and M5 to
  M6 vias. The macro grid's halo (0.81 um) is half the row cut, so the rails
  of the rows beside a macro keep their vias up.

``check_power_grid`` passes on VDD and VSS after the floorplan and again after
placement.

The chip feeds the block from a flip-chip bump array, 43.2 um between the bumps
of one rail along its M9 straps and 48 um between rows. Two rows cross the
block, centred on its height (y = 34.32 and 82.32 um), with six VDD and five
VSS bumps in each. Each bump's 16 um pad lands on the M9 strap under it, so
the sign-off configuration feeds each strap at five points over those 16 um.
One point a bump would leave the thin M9 under it to carry the whole bump
current: on the R13 layout that read 4.1% on VDD, against 1.8% with the pad
(run R14).

The drop is largest at the north end of the two coverage macros, where they
stand side by side: their supply enters through their own M5 grids, and the
logic between and beside them is farthest from the bump rows. Both line
buffer macros, the captured line buffer, the boundary table and both kernel
macros are each counted at 2 mW, the specification's figure per macro type.

Scan chains
-----------

* After the floorplan every DFFHQNx* is swapped for the SDFHx* of the same
  drive and threshold voltage. The reset synchronizer flops (DFFASRHQNx1) are
  not scanned. SE goes to ``scan_en`` and SI to one tie cell until stitching.
* After global placement the flops are stitched by location into sixteen
  chains. A flop's domain is the clock port that its clock pin leads back to.
  The ``clk`` flops are ordered along a Hilbert curve and cut into chains 0 to
  14, which differ by at most one flop. Chain 15 holds the ``reg_clk`` flops.
* The head of each chain is its end nearer the scan ports. ``scan_in[n]``
  drives the head, and the tail drives ``scan_out[n]`` once the RTL's tie is
  removed.
* A synchronizer's first stage is stitched right ahead of its second stage, so
  that its output reaches no other register. No chain ends on a flop that
  samples the other clock. A chain made only of such flops (the staging
  registers) trades one of them for a plain flop of a neighbouring chain.
* SDFH has only QN, so every stage inverts. ``build/layout/scan_chains.txt``
  lists chain, position, flop and whether the stage inverts, traced through
  any buffers and inverters that repair added.
* The function mode holds ``scan_en`` at 0, and repair leaves a net under
  case analysis alone. The placement script frees the enable for the
  electrical repair only, which gives it a buffer tree.
* The shift mode times ``scan_en`` free, with a related 10 ns clock on each
  clock pin.
  Placement gives ``scan_en`` a port buffer of its own, and the clock tree
  stage repairs hold in the shift mode, with a scene at SS and at FF,
  together with the function mode's. That covers the enable's paths, the
  scan inputs and the paths between the domains (``shift_hold_repair``, set
  by every level's settings file; the base layers keep the flow of release
  1.0.1).

Spare cells
-----------

Spare cells let a fix after tape-out be made in the metal layers alone. Such
a fix usually inverts or gates a signal, adds a term to a select, or delays a
signal by one cycle, so each cluster holds the following cells:

==================================  =====================  ===========
Kind                                Cell                   In a cluster
==================================  =====================  ===========
two-input NAND                      ``NAND2x1``            2
two-input NOR                       ``NOR2x1``             2
inverter                            ``INVx1``              3
buffer                              ``BUFx2``              2
two-input multiplexer               ``AO22x1``             2
flop on ``clk``                     ``DFFHQNx1``           1
tie high                            ``TIEHIx1``            1
tie low, holds the cluster inputs   ``TIELOx1``            1
==================================  =====================  ===========

The kit has no multiplexer cell. An ``AO22x1`` and one of the cluster's
inverters make one. All cells are RVT, like most of the logic.

* The count is 26 clusters of 14 cells, 364 cells in all, which is 1% of the
  placed cells (0.99% of the other 36,671 cells of the final netlist, run
  R19).
* The clusters stand on a grid of 21.6 x 22.9 um centred on the core, 10
  columns by 4 rows. In the x direction this is the pitch of the M7 to M9
  straps. Of the 40 grid points, 13 lie on a macro or within 1 um of one and
  3 have fewer than 100 logic cells within a pitch (the channel between the
  coverage macros, the register file between the kernel macros, and the empty
  corner east of the boundary table), which leaves 24.
* Every cell under the grid lies within half a pitch of a cluster in each
  direction, so at most about 22 um of new wire reaches a spare. On M2 and M3
  that is about 5 fF and a few ps at SS, well inside the slack of most paths.
  A denser grid would spread fewer cells a cluster, and a coarser one would
  need longer wires on the paths that the design's 26 ps of setup slack does
  not cover.
* Synthesis names only the registers by unit, so a unit's region is where
  its registers lie. Each grid cluster is counted to the unit with the most
  registers within a pitch. A unit that no grid cluster falls in gets a
  cluster of its own in the half-pitch bin that holds most of its registers.
  These are the aligner (157.7, 6.8 um) and the stream control and result
  packer (136.1, 6.8 um), both along the south edge.
* Every spare input is tied to its cluster's ``TIELOx1``. The flop's clock
  pin is on ``clk`` and gets a leaf of the clock tree, and its D input is
  tied low. Every output is open.
* The cells are named ``spare_NN_KIND_K`` and the tie ``spare_NN_tielo``, with
  NN the cluster. ``handoff/spare_cells.txt`` lists each one with its master
  and place.
* The placement stage adds the spares after global placement, scan stitching
  and repair, so they join no scan chain and no repair has sized them. Every
  spare but the flops is then marked do-not-touch, which keeps later repair
  from sizing or removing it. The flops stay free, because a marked flop stops
  the clock tree builder. No repair touches them anyway, since they start and
  end no timed path. Fill only goes into empty sites.
* No sign-off check needed an entry for the spares. The structure,
  equivalence, RTL, crossing and power checks all passed with them in place
  (run R19).
* ``scripts/check_spares.py`` reads the final netlist and the scan chain list.
  It fails unless every cluster has exactly the mix above with unchanged
  masters, every input is on its cluster's tie, every output is open, the flop
  clocks are on the tree, no chain holds a spare, and the spares are 0.8% to
  1.2% of the other cells. It fails on a copy of the netlist in which one
  spare inverter has been resized. A spare that a patch uses is named in the
  patch's list, and must then have every pin but its clock on a net other
  than the tie.
* Release 1.1 uses 67 spares in clusters 0 to 4, 6, 10 to 13 and 19 for its
  metal-only patch: the ten flops hold the line start timer, and 46 gates and
  11 buffers its logic and the ID bit (run record R22). The timer needs one
  flop a cluster, and the ten clusters nearest the line check lay within
  63 um of it, well inside a 909 ps path once the long nets were buffered.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF and the settings and fails
unless all of the following hold:

* The die is the settings' outline and 2:1, and the placed utilization lies
  between 48% and 53%.
* Every macro lies inside the core, mirrored at most, with its pin edge
  facing the logic that it connects to and clear of the core edge and of the
  other macros, its pins on the M4 tracks, and no standard cell within its
  halo.
* Every standard cell is within 30 um of a tap along both of its wells.
* Every port is on the south edge on M5, in group order, with ``clk`` at the
  middle.
* The signal and clock layers stop at the limits file's top layer, and no
  signal is routed above it.
* Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]`` and hold every
  scan flop once, chains 0 to 14 on ``clk`` within one flop of each other and
  chain 15 on ``reg_clk``. No chain ends on a flop that samples the other
  clock, and a first stage is followed by its second stage.
* Every scan flop sees ``scan_en`` through a tree with at most 80 loads a net.

Run it as ``python3 scripts/check_floorplan.py build/layout/place.def``.
``tests/cases/floorplan_bad/place.def`` is a small hand-made layout that
breaks each of these rules. With ``--expect
tests/cases/floorplan_bad/expected_failures.txt`` the check passes only if
exactly the listed rules fail.

The 1.2 GHz grade
-----------------

The grade ``ddc_slice_1200`` runs the same floorplan script on the same
die, so its macros, rows, taps, hold bands and pins come out as in the 1.1
GHz slice, and its LEF equals that slice's. ``flow/grade_1200.tcl`` holds
what differs, and the settings read it last:

* M8 straps at 10.8 um instead of 21.6 um. At the grade's 36.6 mW the drop
  at the north end of the western coverage macro read 1.91% on VDD with the
  1.1 grid (run R27). Doubling M8, which carries no signals, took it to 1.19%
  (trial t9). Doubling M7 as well gave 1.06% (t10) but takes signal tracks,
  so it is not kept.
* The spares are not placed by the grid above. Each one is made again under
  its name, at its place and orientation from the 1.1 spare list
  (``handoff/spare_cells.txt``), in its kind at SLVT (``flow/spares_kept.tcl``),
  and is FIRM so that legalization moves the logic round it.
* The global router keeps 20% of the tracks on M2 and M3 and 10% on M4,
  five points less than for the 1.1 GHz slice. The grade's first route
  overflowed by one track under the south-west corner of the reflected
  kernel macro, the column of the table buses above. A lower reserve in
  boxes round the corner moved the overflow to the boxes' edges, and a
  placement blockage in the kernel channel cost 20 ps at the clock tree.
  With the lower reserve everywhere the grade routes with no overflow and no
  router violation (run R27).
* Repair keeps 10% of every slew limit in hand and repairs the scan enable's
  nets at global route too, because sign-off read one enable net 0.6% over
  the limit where the flow's own extraction did not (run R27).

Release 1.3 keeps this floorplan and changes these settings (run R35):

* The global router keeps 15% of the tracks on M2 and M3, 5% on M4 and 10% on
  M5 and M7. The clock gates of release 1.3 add gated clock nets, and the
  first layouts overflowed by one track at (116.3, 68.4) um, in the channel
  between the two kernel macros. With five points less on M2 to M5 and M7
  the grade routes with no overflow and no router violation.
* The clock tree's leaves aim at a slew of 75 ps at SS, which takes fewer
  tree buffers than the tool's 37.5 ps and keeps the register clock pins
  under sign-off's 60 ps at TT less the grade's 10% margin
  (``tools/hooks/cts.tcl``).
* Every input port keeps a buffer of its own. The port buffering of
  placement passed ``rst_n`` by in the new netlists, and sign-off fails a
  port that meets logic directly, so placement buffers any input left
  without one and the repairs keep the port buffers.
* The ECO stage repairs slew and load on the extracted wires with
  ``scan_en`` freed from its case analysis, as placement does.
* The floorplan check's band of placed utilization reaches 56% instead of
  53%. The clock gates and word compares of release 1.3 place at 54.1%, and
  the routed design stays at 55.2%, within the specification's 58%. No
  layout stage reads the band.

Release 1.5 lays the grade out again with one more change:

* The shift mode's hold buffers between the domains land over the staging
  registers in the middle of the die, where the first layout overflowed by
  two tracks on two gcell edges at about (120, 63) and (120, 68) um. A
  lower reserve in a box round them overflowed by 114 tracks at its edge, so
  the reserve goes down everywhere instead: 10% on M2 and none on M4 (run
  R61).

The 1.1 GHz slice since release 1.5
-----------------------------------

The 1.1 GHz slice is laid out again on all layers by the floorplan and
scripts above, with the settings in ``flow/slice_1100.tcl``: the spares kept
at release 1.1's places and kinds (RVT), hold repaired in both modes, a 10%
slew margin in repair, the port buffers kept, and slew and load repaired by
the ECO stage on the extracted wires. The floorplan, macro places and pins
are those of release 1.0.1, whose base layers are still rebuilt with that
release's flow.

The global router keeps the grade's 10% of the tracks on M2 and none on M4,
and release 1.1's reserve on the other layers. Below the south-west corner
of the reflected kernel macro the kernel tables' read buses, the staging
registers and the shift mode's hold buffers meet, as in the grade, and with
release 1.1's reserve the global route overflowed there by one or two tracks
(run R67).


The 7x7 derivative
------------------

``ddc_slice_7x7`` is a hard macro of its own with four SRAM macros, laid out
at 909 ps by the same scripts on a smaller die. ``flow/derivative_7x7.tcl``
holds every setting that differs, and the settings read it last, so the
stages of the other two levels run as before.

Outline
^^^^^^^

We size the die from the derivative's own synthesis (26,144 cells, 5,353
registers, 3,972 um2 of standard cells). The other levels grew by about a
quarter from the synthesized cells to the routed cells and taps, with the
scan swap, placement repair, the clock tree, hold repair, spares and taps
all included:

===============================  ===============  ================  ======
Level                            Synthesized      Routed cells and  Growth
                                 cells (um2)      taps (um2)
===============================  ===============  ================  ======
7x7 first build (R9), no spares  3,821            4,640             21%
release 1.1 (R22), spares        4,806            5,951             24%
1.2 GHz grade (R27), spares      4,833            5,999             24%
===============================  ===============  ================  ======

We take 24%, since the derivative has the spares and clock gates of release
1.1:

=================================================  ==============
Item                                               Area (um2)
=================================================  ==============
Synthesized standard cells                         3,972
Scan, repair, tree, hold, spares and taps (24%)    953
Macros (1,404 + 702 + 2 x 1,556)                   5,219
Routed total                                       10,145
Core at 54%                                        18,787
=================================================  ==============

With R rows the core is 0.54 R + 2.16 by 0.27 R um, as for the 9x9 slice.
The smallest R that holds 18,787 um2 is 357, which gives a core of 194.94 x
96.39 um (18,790 um2) and a die of 197.10 x 98.55 um (19,424 um2), inside
the specification's 20,000 um2. The first build's 356 rows would give 54.3%.
The placed design came out at 52.9% (4,729 um2 of cells and taps) and the
routed design at 54.1% (4,942 um2).

Macros
^^^^^^

The floorplan is the first build's. Each macro is found by its master and
its instance name.

=====================  ===================  ======  =====  ==============  ================
Memory                 Macro                Orient  Pins   Setting (x um,  Placed lower
                                                    face   y)              left (um)
=====================  ===================  ======  =====  ==============  ================
coverage line buffer   ``fakeram_256x128``  MY      east   0.0, north      1.080, 13.440
kernel bank            ``fakeram7_64x256``  MY      east   33.048, north   34.128, 50.640
captured line buffer   ``fakeram_256x64``   MY      east   83.592, 14.04   84.672, 15.120
boundary table         ``fakeram7_64x256``  R0      west   132.192, north  133.272, 50.640
=====================  ===================  ======  =====  ==============  ================

* The coverage line buffer is flush with the west and north edges of the
  core, its pins east into the window logic. About 16 um of core lie
  between its pin edge and the kernel bank for the window registers.
* The kernel bank sits on the north edge over the renderer, its pins east
  into the coefficient registers, and the boundary table on the north edge
  over the classifier, its pins west, so that both tables face the middle.
* The captured line buffer stands 14 um above the south edge of the core,
  which keeps the south channel for the port wiring, with its pins east
  towards the aligner.
* Halos (1.62 um) and hold bands (5.4 um at 50%) are those of the 9x9 slice.

Pins
^^^^

The 231 ports are in the 9x9 slice's order and names, on M5 on the south
edge, with ``clk`` at the middle (98.94 um). The 38 stream pins share the
west half and the other 193 the east half, at 0.48 um between neighbours on
most of the edge and never closer than the 0.192 um minimum, so the shorter
edge needs no other pin pitch.

Power grid and bumps
^^^^^^^^^^^^^^^^^^^^

The grid is that of the 9x9 slice with the M8 straps at 10.8 um, as the
1.2 GHz grade has them. M8 carries no signals, and on the grade the denser
M8 took the drop at the north end of the coverage macros from 1.91% to
1.19%. On the derivative the drop peaks at the same place on VDD, at 0.98%
(run R47), and at 1.05% on VSS in the classifier.

The chip's bump array keeps its pitch: 43.2 um between the bumps of one rail
along its M9 straps and 48 um between rows. Two rows cross the block,
centred on its height (y = 25.275 and 73.275 um), each with five VDD bumps
(x = 9.68 to 182.48 um) and four VSS bumps (x = 28.68 to 158.28 um). Each
bump's 16 um pad feeds its strap at five points, as for the other levels.

Spare cells and routing
^^^^^^^^^^^^^^^^^^^^^^^

The spares are placed by the grid of release 1.0.1 (21.6 x 22.9 um, 14
cells a cluster, RVT). On this die it gives 22 clusters, 308 cells, which
is 1.02% of the other 30,099 cells of the final netlist. The aligner gets a
cluster of its own off the grid. ``handoff/ddc_slice_7x7/spare_cells.txt``
lists them.

The global router keeps the reserve of release 1.1 (25% on M2 and M3, 15% on
M4, M5 and M7, none on M6). The first route had no overflow and the detailed
router left no violation.

Repair keeps 10% of each slew limit in hand, every port keeps its buffer and
the ECO repairs slew and load on extracted wires, as for the 1.2 GHz grade,
since each of these once failed a sign-off check there.
