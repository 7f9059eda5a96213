Integration notes
=================

``ddc_slice`` is delivered as a hard macro. The image ASIC places eight of them
in a row, one per sensor tap, abutted on their west, east and north edges, with
the image bus running along their south edges. These notes list what the chip
team needs to place, feed, clock and test the macro.

Views
-----

``make views`` writes the hand-off set under ``build/layout/``:

==========================  ====================================================
File                        Contents
==========================  ====================================================
``final.gds``               layout, with the kit cells as instances and the four
                            SRAMs as empty cells named after their macros
``ddc_slice.lef``           abstract: outline, pins, obstructions on M1 to M7,
                            supply pins on M9
``ddc_slice_ss.lib``        timing model at SS (0.63 V, 100 C)
``ddc_slice_ff.lib``        timing model at FF, for hold
``final.v``                 scan-inserted netlist, without fill and taps
``final.spef``              extracted parasitics
``constraints/*.sdc``       the block's own constraints, by mode
``pin_order.txt``           every port, its edge and its position
==========================  ====================================================

The SRAM timing views of the kit are typical only, so every timing figure that
passes through an SRAM is an estimate, with a 10% derate on the macros.

Placement and abutment
----------------------

* Every port is on the south edge, west to east in the image bus order:
  coverage, captured, ``clk`` and ``rst_n``, result, register port, scan.
  ``pin_order.txt`` gives the positions.
* The west, east and north edges have no pins. Standard cells keep 1.08 um from
  the die edge, so abutted slices need no channel between them.
* Signals use M1 to M7 only. M8 and M9 carry the supply mesh and can be
  continued across the abutted row.

Streams
-------

* The sensor interface must send a one-pixel apron with the captured stream:
  column -1 (the last column of the neighbouring tap to the west) on every
  line and row -1 (the sensor line before the swath) at the start of each
  frame. A captured line is 513 pixels and a frame R+1 lines, and the apron
  gives no result word. The rasterizer renders its coverage half a pixel up
  and to the left of the captured grid, so that the nominal fractions are 16.
* The transmitted and reflected channels have opposite contrast against
  coverage, so TRACK_STEP_T and TRACK_STEP_R are set with opposite signs.

Power
-----

* VDD and VSS are supply pins on the M9 straps. The chip feeds them from its
  bumps above the macro. The block's static drop, with the specification's SRAM
  powers (2 mW for each line buffer and for each table macro), is reported by
  sign-off at the workload's activity.
* The chip's own grid drop adds to the block's, so the 3% limit is shared. The
  block figure is given with its feed points, so that the chip can budget the
  rest.

Clocks and resets
-----------------

* ``clk`` (909 ps) and ``reg_clk`` (10 ns) are asynchronous. Both enter on the
  south edge, ``clk`` near its middle. The models carry the insertion delay of
  each tree, so the chip balances to the model's clock pins.
* ``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Both clocks must
  run while their resets are asserted. Each reset is synchronized and then
  retimed by one flop, so the logic is reset from the second edge of its clock
  after the pin falls, and the compute logic ignores its inputs up to the third
  ``clk`` edge after ``rst_n`` rises.
* Port budgets: coverage input 364 ps, captured input 410 ps, result output
  455 ps, register port 4 ns each way, scan 20% of the period, all from the
  mean clock arrival at the registers.

Test
----

* Sixteen scan chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 hold
  the ``clk`` flops, chain 15 the ``reg_clk`` flops. ``scan_en`` at 1 shifts at
  10 ns on both clocks and opens every clock gate.
* The chains use scan flops with an inverted output, so a chain can invert the
  shifted data. ``scan_chains.txt`` lists each flop in chain order with its
  polarity.
* The six reset-synchronizer flops (three in each domain) are not on a chain.
