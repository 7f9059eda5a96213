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

Figures are from run R5: the layout built from commit e6bf9a9 and its full
sign-off run (`runs/r05_signoff.rst`), with the own checks on the same layout.

| Target | Specification | Measured (R5) | Status |
|---|---|---|---|
| Clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +39.0 ps worst slack, 0 TNS (function mode); shift +160.9 ps | met |
| Hold at FF | 8 ps uncertainty | +7.8 ps worst slack at FF | met |
| Throughput | 1 pixel a cycle | 1.000 pixels a cycle (bench) | met |
| Latency, captured pixel to result | at most 13 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | at most 15 cycles | 10 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 89 to 97% (edges 3 to 9) | met |
| Utilization, routed and scan-inserted | 54% | 53.0% | met |
| Outline | 2:1, interfaces on the south edge | 196.56 x 98.28 um | met |
| SLVT cells | at most 35% | 5.1% (1,475 of 28,970 cells) | met |
| Static IR drop | within 3% on each rail | 2.44% (17.1 mV), 25.3 mW workload power, fed at 10 VDD and 8 VSS bump points | met (estimate) |
| Scan | 16 chains, clock gating throughout | 16 chains (15 x 318 or 317 on `clk`, 85 on `reg_clk`), 53 clock gates | met |
| Size | about 50,000 placed cells | 28,970 placed cells (25,498 synthesized) | open, see below |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met |

## Status

The design is signed off. On run R5 the sign-off command gave SIGNOFF PASS
(27 checks passed, lock, frozen, antenna, rebuilt, levels, faults and record
not applicable in that clean clone), and `make signoff` repeated it from a
clean checkout with the same figures (run R6, with the record check passing
too). The project's own checks passed on both:
SLVT share, routed utilization, a shift through all sixteen chains, no unknown
`res_valid` or `reg_ack` after reset, and the latency stage table. The flat
design is the only level, so its own timing is the flat timing. The RTL is
frozen at commit c7376fb with L_cov = 10 and L_cap = 7.

Still open:

- Size: 28,970 placed cells against the planned 50,000 (row `placed_cells`
  in `signoff/pending`).
- No ECO stage exists yet: the routed database of R5 needed no repair.
- The outline (196.56 x 98.28 um) is proposed for the specification's limits
  and is not in them yet.

The design is about half the planned size. The kernel extent (`KERNEL_SIZE`)
is the only size parameter; 7 is the planned extent, 5 would drop eight of the
twenty multipliers, and 9 needs a four-pixel apron and two more macros that
the stream format does not have. We neither pad the design nor cut its
function, so the count stands (run record R1).

Known weaknesses, found by probes and tests and not yet changed:

- A column-511 line end exactly six cycles before a `cap_sof` would override
  the FRACTION_INIT load. Legal streams keep 16 cycles of blanking, so it
  cannot happen within the specification; no check guards it.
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
early check on the placed design, and equivalence of the placed netlist with
the RTL. It took 11 minutes on 15 cores.

`make signoff` rebuilds everything from the checkout to GDS and the hand-off
views, runs the sign-off command in full, and then the project's own checks
(SLVT share, utilization, a shift through every scan chain, unknown control
outputs after reset, and the stage table of both latency paths). `make views`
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and view stages |
| `scripts/` | the project's own checks and layout helpers |
| `tools/` | everything that names the four tools: synthesis script, make includes, versions |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and their records |
