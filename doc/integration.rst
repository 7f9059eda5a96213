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
``final.gds``               layout, with the kit cells as instances and the six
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
* The die is 233.28 x 116.64 um, with the core 1.08 um inside it on every
  side (424 rows). The 7x7 design's die was 196.56 x 98.28 um.
  ``ddc_slice.lef`` gives the outline of the delivered layout.
* Signals use M1 to M7 only. M8 and M9 carry the supply mesh and can be
  continued across the abutted row.

Streams
-------

* The sensor interface must send a one-pixel apron with the captured stream:
  column -1 (the last column of the neighbouring tap to the west) on every
  line and row -1 (the sensor line before the swath) at the start of each
  frame. A captured line is 513 pixels and a frame R+1 lines, and the apron
  gives no result word.
* The rasterizer renders a four-pixel apron round the tap for the 9x9 kernel.
  A coverage line is 520 pixels (columns -4 to 515) and a frame R+8 lines
  (rows -4 to R+3). The coverage is rendered half a pixel up and to the left of
  the captured grid, so that the nominal fractions are 16.
* The captured stream runs D = 4 cycles behind the coverage pixel that
  completes each window, and ``cap_sof`` comes with coverage line 7. The
  specification (section Stream checks) gives the pairing rule.
* The captured stream must pause for at least seven line periods between
  frames. This is a change from the 7x7 design, which needed five, so a sensor
  interface built for five line periods must be changed. A pause of six line
  periods is a pairing error and blocks the swath. ID reads 0x0DDC0003 for
  this format (0x0DDC0002 on the 7x7 design).
* After a pairing or line error no further word of that frame is valid, its
  last words included, which leave after the next frame's ``cov_sof``. The
  next correctly paired frame without a line error is valid from its first
  word.
* The transmitted and reflected channels have opposite contrast against
  coverage, so TRACK_STEP_T and TRACK_STEP_R are set with opposite signs.

Tables
------

* TABLE selects one of three table macros in bits 9:8: 0 the transmitted
  kernel, 1 the reflected kernel, 2 the boundary table (3 selects none). Each
  kernel row holds the fifteen group coefficients of one channel, so a focus
  setting is written as two rows, one in each kernel macro, at the same row
  number.
* All three tables are busy from the edge that samples ``cov_sof`` to 11 edges
  after the edge that samples ``cov_eof``, and a table access in that time is
  refused with TABLE_REFUSED. With coverage frames back to back the busy
  intervals join, so the tables are loaded while the coverage stream pauses
  between swaths. The interface specification (section Tables and frames)
  gives the exact rule.

Power
-----

* VDD and VSS are supply pins on the M9 straps. The chip feeds them from its
  bumps above the macro. The block's static drop, with the specification's SRAM
  powers (2 mW for each of the six macros), is reported by sign-off at the
  workload's activity. The 9x9 design measured 1.84% (12.9 mV) on VDD and
  1.69% on VSS at 34.6 mW (run R14), fed by two rows of bumps 48 um apart,
  centred on the block's height, with six VDD and five VSS bumps in each row,
  43.2 um apart along each rail's M9 straps. Each bump is modelled as its
  16 um pad on the strap under it (five points). The worst drop is at the
  north end of the two coverage line buffer macros.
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
* The ``clk`` chains are 425 or 426 flops long and the ``reg_clk`` chain 85
  (run R13). ``scan_chains.txt`` of the delivered layout gives them flop by
  flop.
* The chains use scan flops with an inverted output, so a chain can invert the
  shifted data. ``scan_chains.txt`` lists each flop in chain order with its
  polarity.
* The six reset-synchronizer flops (three in each domain) are not on a chain.
