Clock trees of ddc_slice
========================

``ddc_slice`` has two asynchronous clocks: ``clk`` at 909 ps, which clocks the
pixel logic, the register file and all six SRAMs, and ``reg_clk`` at 10 ns
for the register-port front end. Both trees are built in the tree stage
(``flow/cts.tcl``) from the placed database, with the scan flops already
stitched. These notes say how the trees are built, what they are held to and
why. The clock table itself is in the specification (section Clocks and
modes).

Roots and cells
---------------

``clk`` enters at the middle of the south edge, so its root buffer sits near
the centre of the pin row and the trunks fan out north and sideways from
there. ``reg_clk`` enters with the register port in the east half and only
reaches the front end in the south-east corner.

We build both trees from LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and
``BUFx12f``) with a ``BUFx16f`` at the root, and no inverters, so every leaf
net carries the clock in its own polarity. LVT keeps the insertion delay
short. With the 5% early and late derates of the constraints, each 100 ps of
tree below the last common buffer costs about 10 ps of setup and hold between
two registers, which a slower tree would only add to.

The tree bound is 30 ps of skew. Sign-off judges the registers on port paths
by their distance from the mean arrival, and the port budgets count from that
mean (specification, section Clocks and modes). A tree within 30 ps keeps
every register within 15 ps of the mean, well inside sign-off's band on
ASAP7, and leaves the rest for routing. The builder asks for about 50 ps to
keep its own routing reserve, which we do not give it. On the test layout of
the 7x7 design the tree's own skew was 10 ps as built, and after routing the
arrivals at the registers spread over 48 ps at SS, from the earliest early to
the latest late arrival with the derates.

Wire estimate
-------------

The platform's estimate prices clock wire at 51 ohm/um, while the trunks are
routed on M4 to M7 and mostly on M5, which has 19 ohm/um. With the stock value
the builder buffers a tree that is too slow on paper. The tree stage sets the
clock wire values from M5 (``set_wire_rc -clock -layer M5``) before building,
and the route stage keeps them for its estimates.

SRAM clock pins
---------------

Left alone, the tree builder gives macros a tree of their own, which clocks
the SRAMs well ahead of the registers around them. Each read path then loses
that time, and each of the roughly 1,140 SRAM inputs needs more hold buffers on
top of the 50 ps of hold that the macros' Liberty asks at every corner.

We therefore take the SRAM clock pins off the ``clk`` net before the tree is
built. Each pin is moved to a net of its own, driven by a ``BUFx4`` placed at
the macro's pin edge. The builder sees that buffer as one more sink of the
register tree and balances it with the registers, so the SRAM is clocked with
them.

We first tried hanging the pins on the register tree after it was built, on
the nearest leaf net of the ungated tree. Most registers beside the SRAMs sit
behind clock gates, so on the 7x7 test layout the nearest ungated leaf lay 56
to 173 um away, and the SRAMs were clocked 120 to 250 ps after the register
mean at SS. The buffer ahead of the tree put them within 10 ps of it.

The two kernel macros are clocked through a clock gate each, which opens only
for a table access or the load at ``cov_sof``. Their buffers sit behind those
gates, and the builder balances them with the gated registers.

Clock gates
-----------

The register banks are gated by ``ddc_clock_gate`` cells (``ICGx*``). Each
gate is a sink of the ungated tree and drives a tree of its own, which the
builder balances against the ungated branches. A gate is therefore reached
well before its registers (170 ps on the 7x7 test layout). The tool's own skew
report counts that as skew, so we read skew from our own measurement, which
leaves gates out.

``scan_en`` drives the test enable of every gate. The function mode holds it
at 0. The shift mode leaves it free and times both domains on related
10 ns test clocks, so the gated registers are timed in both modes, and the
clock tree stage repairs hold in both at once.

Non-default rules
-----------------

The builder gives the upper half of the tree's levels its own rule
(``CTS_NDR_0``), which doubles the spacing on every layer (48 nm on M5, 64 nm
on M6 and M7). Leaf nets keep the default rule, since they are short and the
leaf cells sit among the registers. The routed 7x7 test layout had no
violation against either rule.

Small clocks
------------

A clock with ten registers or fewer can be left with no tree, its port driving
the registers directly, which sign-off fails. After the trees are built, the
tree stage looks at each clock's port net, and if it still drives a clock pin
it gets one ``BUFx4``. ``reg_clk`` has more than ten registers today, so this
only guards against a future change.

Port budgets and repair
-----------------------

The constraints measure every port delay from the mean clock arrival at the
registers once ``clock_tree_built`` is set. The tree stage sets it after the
trees are built and reads the constraints again, so the repair already sees
the final budgets.

Setup is repaired first, then hold, with SS and FF loaded in one session.
Hold uses a margin of 10 ps on top of the libraries' own checks, for the step
from estimated to routed wires. The same repair runs again on the global
routes.

Measurement
-----------

``scripts/clock_report.tcl`` prints, for each clock and corner, the earliest
and latest arrival at the register clock pins, their mean and their spread,
and then each SRAM clock pin's arrival and its distance from the register
mean. Clock gates and the SRAMs are left out of the register figures. The tree
stage and the final stage both run it, the final stage on extracted wires.

The figures below are from the routed 9x9 layout of run R13 (6,387 registers
on ``clk``, 36,642 cells and six SRAMs, at 53.7% utilization). The final
stage read:

=========  ======  ============  ===========  ============  ===========
Clock      Corner  Early (ps)    Mean (ps)    Late (ps)     SRAM offset
=========  ======  ============  ===========  ============  ===========
clk        SS      204.9         229.8        258.5         8.0 to 13.5
clk        FF      115.7         130.7        147.4         3.3 to 11.6
reg_clk    SS      70.8          77.5         84.3
reg_clk    FF      40.7          44.6         48.5
=========  ======  ============  ===========  ============  ===========

The SRAM offset is the distance of the SRAM clock pins from the register mean,
in ps. Sign-off's clocks check passed on the same layout.
