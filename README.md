# ddc_slice: die-to-database defect comparator slice

`ddc_slice` compares one 512-column sensor tap of a photomask image with a
reference rendered from the mask database. Every 909 ps cycle it takes one
coverage pixel and one transmitted and reflected pixel pair, renders the
reference with a 9x9 symmetric kernel, aligns the captured images in 1/32-pixel
steps, classifies each residual pair against eight half-planes chosen by the
local edge context, and returns a 72-bit result word. It is one flat hard macro
in ASAP7 with six SRAM macros, closed at 909 ps at SS (0.63 V, 100 C) with
hold at FF.

![Routed layout of ddc_slice, cells by unit](doc/layout.png)

The routed layout (233.28 x 116.64 um), drawn by `scripts/layout_picture.py`
from the final DEF: the two coverage line buffer macros at the west end, the
two kernel macros over the renderer, the boundary table over the classifier,
the captured line buffer beside the aligner, and every pin on the south edge.

## Targets and results

Figures are from run R18, the release run: `make signoff` on a clean checkout
of commit 42f5283 (RTL of commit 501e91e), with the own checks on the same
layout. R17, on commit 064a479, gave the same figures.

| Target | Specification | Measured (R18) | Status |
|---|---|---|---|
| Clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +36.6 ps worst slack, 0 TNS (function mode); shift +159.5 ps | met |
| Hold at FF | 8 ps uncertainty | +7.2 ps worst slack at FF | met |
| Throughput | 1 pixel a cycle | 1.000 result words a cycle over the result area (bench) | met |
| Latency, captured pixel to result | at most 13 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | at most 15 cycles | 11 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 91 to 97% (edges 3 to 10) | met |
| Utilization, routed and scan-inserted | 54% | 53.7% | met |
| Outline | 2:1, interfaces on the south edge | 233.28 x 116.64 um (core 231.12 x 114.48 um, 424 rows) | met, not yet in the locked limits |
| SLVT cells | at most 35% | 6.3% (2,324 of 36,712 cells) | met |
| Static IR drop | within 3% on each rail | VDD 1.84% (12.9 mV), VSS 1.69% (11.8 mV) at 34.6 mW workload power | met (estimate) |
| Scan | 16 chains, clock gating throughout | 16 chains (15 x 425 or 426 on `clk`, 85 on `reg_clk`), 61 clock gates | met |
| Size | about 50,000 placed cells; corrected plan about 37,000 | 36,712 placed cells (31,640 synthesized) | open, see below |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |

## Release 1.0

Release 1.0 is the design and flow of commit 42f5283, signed off by run R18
(runs/r18_release.rst), with its hand-off set built by `make views`. The
size row stays open in `signoff/pending` (below), so `signoff run --release`,
which asks that nothing be open, was not run.

## Status

The 9x9 design is signed off. Run R18, `make signoff` from a clean checkout of
commit 42f5283, gave SIGNOFF PASS (28 checks passed, the record check against
run R16's figures among them; lock, frozen, antenna, rebuilt, levels and
faults not applicable in that clean clone; in the project's own checkout
`signoff lock` passes), and the project's own checks passed on the same
layout: SLVT share, routed utilization, a shift through all sixteen chains,
no unknown `res_valid` or `reg_ack` after reset, the reach of the asynchronous
reset assertion, the latency stage table and the agreement of the hand-off
views, each of which also failed on its bad input. The flat design is the only level, so its own timing is the flat
timing.

The 7x7 design of runs R1 to R11 placed 29,167 cells against the planned
50,000, so the kernel extent, the design's sizing parameter, was raised to 9,
the largest that the statement of work accepts. That brought a four-pixel
coverage apron (520-pixel lines), six SRAM macros, fifteen coefficient groups,
L_cov = 11 with D = 4, a seven-line minimum pause between captured frames,
the ID 0x0DDC0003 and one busy interval for the three table macros. The
review of that change (design review, findings K1 to K5) is covered by the
bench runs `spoiled_end`, `table_busy`, `gaps` and `contexts` and by the
floorplan notes; K2 failed on the 7x7 design (run R15). The RTL is frozen
again at commit 501e91e.

Still open:

- Size: the statement of work asks for about 50,000 placed cells, and the 9x9
  design places 36,712. The kernel extent is the design's sizing parameter
  and 9 is the largest that the statement of work accepts, so the
  specification corrects the planned size to about 37,000 placed cells, with
  the count of each unit (specification, section Size; run record R12). We
  neither pad the design nor cut its function. The row `placed_cells` in
  `signoff/pending` keeps the difference open.
- The outline (233.28 x 116.64 um) is proposed for the specification's limits
  and is not in them yet.
- The ECO stage (`flow/eco.tcl`) had nothing to repair. Its repair path was
  run once, on an earlier 7x7 routed database with a raised hold margin.
- Every figure that passes through an SRAM rests on the kit's typical-only
  SRAM timing and power models and is an estimate.

Known weaknesses, found by probes and tests and not yet changed:

- A column-511 line end exactly six cycles before a `cap_sof` would override
  the FRACTION_INIT load. Legal streams leave at least seven line periods
  between frames, so it cannot happen within the specification; no check
  guards it.
- A coverage line that starts less than 528 cycles after the previous one
  breaks the stream rules but is not checked.
- From a line error to the next `cov_sof` the pairing rule is not specified,
  so PAIR_ERROR may or may not be set in that time.
- The tracker settles line by line within one step only where the scene is
  smooth over the kernel. With a sharp-edged mask and a unit kernel, the
  bilinear blur leaves residuals of up to about 250 at edges, and a prototype
  of the loop saw FY wander three steps off target. The closed-loop tests use
  a threshold or a soft grating for this reason.
- Shift mode is timed by the sign-off command only; the flow repairs hold with
  `scan_en` free but times setup in function mode.
- A gate-level simulation of the final netlist built by hand with the kit's
  typical cell models mismatched from pixel (0, 0) of every frame, while the
  sign-off command's gate-level runs of the same netlist pass. The cause was
  not found; the hand-built set-up is the likely one.

## Building and testing

The test command that CI runs (through `.ci/run`) is

    make ci

It runs the model's tests, the unit benches, the sign-off command's function
checks (lock, design, bench, coverage, mutants), synthesis, the floorplan and
placement, the project's floorplan and scan check (and its bad input), the
sign-off command's early check on the placed design, the reach of the reset
assertion on the placed netlist, and equivalence of the placed netlist with
the RTL. It took 11 minutes on 15 cores on a clean clone with an empty HOME.

`make signoff` rebuilds everything from the checkout to GDS and the hand-off
views, runs the sign-off command in full, and then the project's own checks
(SLVT share, utilization, a shift through every scan chain, unknown control
outputs after reset, the reach of the reset assertion, the stage table of
both latency paths and the agreement of the hand-off views), each also on a
bad input. It took 28 minutes (run R18).
`make views` (part of `make signoff`) writes the hand-off set into
`build/layout/handoff/`: GDS, LEF, Liberty at SS and FF, the scan-inserted
netlist, SPEF, a stand-alone SDC for each mode, the scan chains and the pin
order file, listed with their sources in `contents.txt`. The own checks
include one that the views agree on every port. `make port-timing-report`
sets the timing models' port arcs beside flat timing, and `make
doc/layout.png` draws the picture above from the final DEF. The integration
notes (`doc/integration.rst`) say how each view was made and what the chip
team needs to hook the block up.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesizer, layout tool, simulator and
equivalence checker listed in `tools/README.rst`, OpenROAD for the layout
picture of the flow, KLayout for the GDS merge, ImageMagick for the README's
picture, Verilator, and Python 3.11 with its standard library.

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
