R7: second review cases on the signed-off design
================================================

A second review of the plan gave five cases (design review, findings 14 to
18). Before any fix, each was run on the design as it stood: the RTL of commit
c7376fb, as signed off in R5, with the testbench and model of commit cce282b.

Cases 14 to 16 were run as stream cases. A scratch script outside the
repository rendered a rotated checkerboard mask (period 24 pixels, edges of
both orientations on every line) into coverage and into captured images with
a known displacement, transmitted with negative and reflected with positive
contrast against coverage, and the model of that commit wrote the expected
words. The testbench replayed them on the RTL (``+test=model_case``) and
matched every result word and the final FRACTION read, 28,672 results in 56 s,
so the figures below are the RTL's own. Case 17 was replayed with the
expectation of the new rule, and case 18 was checked on the synthesized
netlist of that commit.

* 14, one step for both channels. Captured images displaced by +6/32 in both
  axes, fractions from 0, one step of 1. The reflected channel settled at
  FX = 8, FY = 6 (target 6). The transmitted channel was driven the other way
  and ended at FX = FY = 0.
* 15, one-sided range. The same scene displaced by -4/32. The reflected
  channel needs -4 and stopped at 0. The transmitted channel ran to 24, and
  its mean residual grew from 18.6 in row 2 to 76.1 in row 23, with 87 pixels
  of row 23 flagged against 21 in row 2.
* 16, seam. Fractions held at 16 and a displacement of exactly half a pixel,
  so every interior pixel is aligned. The pattern repeats every 24 columns,
  so column 0 and column 240 see the same geometry. In row 1 column 0 read a
  transmitted residual of 288 against 144 at column 240, and row 0 differed
  from the rows below along its whole length (287 at column 240).
* 17, a pixel lost in coverage line 2 (column 100). The replay stopped at the
  first word: pixel (0, 0) came out valid, with ``sof`` set, where the new
  rule blocks the whole frame. The model of that commit also leaves such a
  frame's results open and sets no status bit.
* 18, reset reach. ``scripts/reset_fanout.py`` on the synthesized netlist of
  that commit: the asynchronous assertion of ``rst_n`` and ``reg_rst_n``
  reaches 1,228 register inputs and 33 output ports (``reg_ack`` and
  ``reg_rdata``) besides the synchronizers.

::

   register inputs reached: 1232 (4 synchronizer inputs, 1228 others)
   FAIL: the reset assertion reaches 1228 register inputs and 33 output ports outside the reset synchronizers

The new tests were then run on the same RTL before it changed. The model's
tests of the changed specification and every testbench run fail there. Ten
runs stop first on the captured apron, which the old design reads as a frame
that starts a line early. Their own new checks fail as well: ``registers``
reads ID 0DDC0001, FRACTION_INIT 0 and TRACK_STEP 7, ``lines`` never sees
LINE_ERROR, ``tracker`` reads a fraction of 0 against a target of 25, ``seam``
gets no valid result to compare, and the register-path unit bench (wired to
the old ports in a scratch copy) fails 23 checks, the reset edges of both
domains among them.

Every case held. The fixes are in the specification (apron, nominal fraction
16, signed per-channel steps, coverage line check, retimed resets) and in the
model, the testbench and the RTL. Not run here: the reset race of case 18
itself, which no zero-delay simulation can show; the reach check stands for
it.
