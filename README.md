# ddc_slice: die-to-database defect comparator slice

`ddc_slice` compares one 512-column sensor tap of a photomask image with a
reference rendered from the mask database. Every 909 ps cycle it takes one
coverage pixel and one transmitted and reflected pixel pair, renders the
reference with a 7x7 symmetric kernel, aligns the captured images in 1/32-pixel
steps, classifies each residual pair against eight half-planes chosen by the
local edge context, and returns a 72-bit result word. It is one flat hard macro
in ASAP7 with four SRAM macros, closed at 909 ps at SS (0.63 V, 100 C) with
hold at FF.

![Routed layout of ddc_slice](doc/layout.png)

The routed layout (196.56 x 98.28 um): coverage line buffer at the west edge,
kernel bank and boundary table on the north edge, captured line buffer south
of the centre, all pins on the south edge.

## Targets and results

Figures are from run R11: `make signoff` on a clean checkout of commit 2158dfa
(RTL of commit 72e5d31), with the own checks on the same layout. R9 and R10
built and signed off the same layout with the same figures
(`runs/r09_signoff.rst`).

| Target | Specification | Measured (R11) | Status |
|---|---|---|---|
| Clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +33.4 ps worst slack, 0 TNS (function mode); shift +140.4 ps | met |
| Hold at FF | 8 ps uncertainty | +7.7 ps worst slack at FF | met |
| Throughput | 1 pixel a cycle | 1.000 result words a cycle over the result area (bench) | met |
| Latency, captured pixel to result | at most 13 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | at most 15 cycles | 10 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 91 to 97% (edges 3 to 9) | met |
| Utilization, routed and scan-inserted | 54% | 53.2% | met |
| Outline | 2:1, interfaces on the south edge | 196.56 x 98.28 um | met |
| SLVT cells | at most 35% | 6.3% (1,835 of 29,167 cells) | met |
| Static IR drop | within 3% on each rail | VSS 2.43% (17.0 mV), VDD 1.50%, 25.2 mW workload power, fed at 10 VDD and 8 VSS bump points | met (estimate) |
| Scan | 16 chains, clock gating throughout | 16 chains (15 x 321 or 322 on `clk`, 86 on `reg_clk`), 54 clock gates | met |
| Size | about 50,000 placed cells | 29,167 placed cells (25,595 synthesized) | open, see below |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |

## Status

The design is signed off. Run R11, `make signoff` from a clean checkout of
commit 2158dfa, gave SIGNOFF PASS (28 checks passed; lock, frozen, antenna,
rebuilt, levels and faults not applicable in that clean clone; in the
project's own checkout `signoff lock` passes), and the
project's own checks passed on the same layout: SLVT share, routed
utilization, a shift through all sixteen chains, no unknown `res_valid` or
`reg_ack` after reset, the reach of the asynchronous reset assertion, and the
latency stage table, each of which also failed on its bad input. The flat
design is the only level, so its own timing is the flat timing.

A second review of the plan found five faults after the first sign-off (design
review, findings 14 to 18): one tracker step for two channels of opposite
contrast, a one-sided fraction range, unshifted pixels at the tap seam,
undetected short coverage lines before pairing starts, and an untimed reset
assertion. Each was first shown failing on the signed-off design (run R7), then
fixed in the specification, the model, the testbench and the RTL. The fixes
change the captured stream (a one-pixel apron), the TRACK_STEP register, the
STATUS register (LINE_ERROR) and the reset timing by one edge; the latencies
and the outline did not change. The RTL is frozen again at commit 72e5d31.

Still open:

- Size: 29,167 placed cells against the planned 50,000 (row `placed_cells`
  in `signoff/pending`).
- The outline (196.56 x 98.28 um) is proposed for the specification's limits
  and is not in them yet.
- The ECO stage (`flow/eco.tcl`) had nothing to repair on R11. Its repair path
  was run once, on an earlier routed database with a raised hold margin.

The design is about half the planned size. The kernel extent (`KERNEL_SIZE`)
is the only size parameter; 7 is the planned extent, 5 would drop eight of the
twenty multipliers, and 9 needs a four-pixel apron and two more macros that
the stream format does not have. We neither pad the design nor cut its
function, so the count stands (run record R1).

Known weaknesses, found by probes and tests and not yet changed:

- A column-511 line end exactly six cycles before a `cap_sof` would override
  the FRACTION_INIT load. Legal streams leave at least five line periods
  between frames, so it cannot happen within the specification; no check
  guards it.
- A coverage line that starts less than 528 cycles after the previous one
  breaks the stream rules but is not checked.
- The tracker settles line by line within one step only where the scene is
  smooth over the kernel. With a sharp-edged mask and a unit kernel, the
  bilinear blur leaves residuals of up to about 250 at edges, and a prototype
  of the loop saw FY wander three steps off target. The closed-loop tests use
  a threshold or a soft grating for this reason.
- Shift mode is timed by the sign-off command only; the flow repairs hold with
  `scan_en` free but times setup in function mode.
- Every figure that passes through an SRAM rests on the kit's typical-only
  SRAM timing and power models and is an estimate.

## Building and testing

The test command that CI runs (through `.ci/run`) is

    make ci

It runs the model's tests, the unit benches, the sign-off command's function checks (lock,
design, bench, coverage, mutants), synthesis, the floorplan and placement, the
project's floorplan and scan check (and its bad input), the sign-off command's
early check on the placed design, the reach of the reset assertion on the
placed netlist, and equivalence of the placed netlist with the RTL. It took 12
minutes on 15 cores.

`make signoff` rebuilds everything from the checkout to GDS and the hand-off
views, runs the sign-off command in full, and then the project's own checks
(SLVT share, utilization, a shift through every scan chain, unknown control
outputs after reset, the reach of the reset assertion, and the stage table of
both latency paths), each also on a bad input. `make views`
writes the hand-off set: GDS, LEF, Liberty at SS and FF, the scan-inserted
netlist, SPEF, and the pin order file.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesizer, layout tool, simulator and
equivalence checker listed in `tools/README.rst`, OpenROAD for the layout
picture, KLayout for the GDS merge, Verilator, and Python 3.11 with its
standard library.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, floorplan, clocking, integration notes, register duplication |
| `rtl/` | the RTL, one module per file (`files.f` lists them) |
| `tb/` | the self-checking testbench and the SRAM and cell models |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | stream cases from the model, unit benches, bad inputs of the own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view stages |
| `scripts/` | the project's own checks and layout helpers |
| `tools/` | everything that names the four tools: synthesis script, make includes, versions |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and their records |
