Floorplan of ddc_slice
======================

``ddc_slice`` is one flat hard macro in ASAP7 with four SRAM macros and all of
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
* About two BUFx2 (0.073 um2 each) go on each of the roughly 740 timed SRAM
  inputs.
* Taps and end caps are TAPCELL (0.029 um2), about 2,500 of them.

========================================  ==============
Item                                      Area (um2)
========================================  ==============
Synthesized standard cells                3,821
Scan swap (4,850 flops)                   354
Repair, tree and routing (10%)            418
SRAM hold buffers                         108
Taps and end caps                         75
Macros (1,404 + 702 + 2 x 1,556)          5,219
Routed total                              9,995
Core at 54%                               18,509
========================================  ==============

The rows are 0.27 um high and the sites 0.054 um wide, and the core sits
1.08 um (20 sites) inside the die on every side. With R rows and 10 R + 40
sites, the core is 0.54 R + 2.16 by 0.27 R um and the die is exactly twice as
wide as it is high. The smallest R that holds 18,509 um2 is 356, which gives a
core of 194.40 x 96.12 um (18,686 um2) and a die of 196.56 x 98.28 um.
``core_rows`` in the settings is the only number to change when the netlist
grows.

The specification's first estimate (section Floorplan) of 8,000 um2 of cells
gave 222 x 111 um. The synthesized netlist (25,502 cells, 4,854 registers)
has 3,821 um2, so the die is smaller. The first outline, 348 rows for an
earlier netlist of 3,535 um2, placed this netlist at 54.3% and left one track
of global-route overflow, so the core was grown to 356 rows. The measured
utilization of the routed design is in the run records.

Macros
------

The SRAM signal and supply pins are all on one vertical edge (M4), so the
macros are only mirrored (MY) to turn their pins east, never rotated. The
scripts find each macro by its master. The two ``fakeram7_64x256`` instances
are told apart by the kernel bank's instance name, and the boundary table is
the other one.

=====================  ===================  ============  ======  =====  ==================  ================
Memory                 Macro                Size (um)     Orient  Pins   Setting (x share,   Placed lower
                                                                  face   y)                  left (um)
=====================  ===================  ============  ======  =====  ==================  ================
coverage line buffer   ``fakeram_256x128``  16.72 x 84.0  MY      east   0.0, north          1.080, 13.200
kernel bank            ``fakeram7_64x256``  33.25 x 46.8  MY      east   0.17, north         34.128, 50.400
captured line buffer   ``fakeram_256x64``   16.72 x 42.0  MY      east   0.43, 14.04 um      84.672, 15.120
boundary table         ``fakeram7_64x256``  33.25 x 46.8  R0      west   0.68, north         133.272, 50.400
=====================  ===================  ============  ======  =====  ==================  ================

* The coverage line buffer is flush with the west and north edges of the core,
  with its pins east into the window logic. About 15 um of core is left
  between its pin edge and the kernel bank, because its pins run the full 84
  um of that edge.
* The kernel bank sits on the north edge over the west half, its pins east
  into the renderer and the coefficient registers.
* The boundary table sits on the north edge over the east half, its pins west
  into the classifier's products, so that both tables face the middle.
* The captured line buffer stands south of the centre with its pin edge at
  about the middle of the die. It is 14 um above the core edge, which leaves
  the south channel free for the port wiring. Its pins face east, towards the
  aligner and the classifier.

Every macro origin is on the site grid in x and on the M4 track pitch
(0.048 um) in y, so that its pins meet the M4 tracks.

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
