# ddc_slice: die-to-database defect comparator slice

`ddc_slice` compares one 512-column sensor tap of a photomask image with a
reference rendered from the mask database. Every 909 ps cycle it takes one
coverage pixel and one transmitted and reflected pixel pair, renders the
reference with a 9x9 symmetric kernel, aligns the captured images in 1/32-pixel
steps, classifies each residual pair against eight half-planes chosen by the
local edge context, and returns a 72-bit result word. It is one flat hard macro
in ASAP7 with six SRAM macros, closed at 909 ps at SS (0.63 V, 100 C) with
hold at FF. A second speed grade of the same RTL, `ddc_slice_1200`, is closed
at 833 ps (1.2 GHz) on the same die, pins and macro places (release 1.2),
and laid out again with 14% less logic power on a busy swath (release 1.3).
A derivative with a 7x7 kernel, `ddc_slice_7x7`, is a hard macro of its own
with four SRAM macros on a die of 197.10 x 98.55 um, closed at 909 ps
(release 1.4). In release 1.5 the register port raises no acknowledge while
the compute logic is in reset, and the shift mode times `scan_en`, at all
three levels, each laid out again. Release 1.5.1 times the `reg_clk` domain
in the shift mode with the specification's 300 ps of setup uncertainty, and
lays the three levels out again. Release 1.5.2 adds tests only: a bench run
with compute resets across the stream control's pairing marks, and the
grade's function checks in CI; its layouts are those of release 1.5.1.

![Routed layout of ddc_slice, cells by unit](doc/layout.png)

The routed layout of the 1.1 GHz slice in release 1.5.1 (233.28 x 116.64 um),
drawn by `scripts/layout_picture.py` from the final DEF of run R68: the two
coverage line buffer macros at the west end, the two kernel macros over the
renderer, the boundary table over the classifier, the captured line buffer
beside the aligner, the 26 spare cell clusters in black (all free, at
release 1.1's places), and every pin on the south edge.

![Routed layout of ddc_slice_1200, cells by unit](doc/layout_1200.png)

The routed layout of the 1.2 GHz grade in release 1.5.1, drawn the same way
from the final DEF of run R68: the same macros, pins and spare places, the
logic placed again at 833 ps.

![Routed layout of ddc_slice_7x7, cells by unit](doc/layout_7x7.png)

The routed layout of the 7x7 derivative in release 1.5.1, drawn the same way
from the final DEF of run R68: the coverage line buffer at the west end, the
kernel bank over the renderer, the boundary table over the classifier, the
captured line buffer beside the aligner, and 22 spare cell clusters.

## Release 1.5.2: tests of the compute reset in the pairing pipeline, and of the grade's RTL in CI

Two one-line faults of the RTL passed every test that CI ran on release
1.5.1 (run R73):

- **A pairing mark kept through a compute reset.** With the reset of one
  stage of the stream control's expectation pipeline removed, an
  expectation of `cap_eof` that is in that stage when the compute reset
  takes effect outlives it. After the release it meets an empty cycle at
  the pairing check and sets PAIR_ERROR and BLOCKED. No result word
  changes, so only STATUS shows it, and no bench run had a reset at that
  cycle. The new bench run `reset_pairing` lets `rst_n` fall in each of 13
  cycles around each of the four coverage pixels whose mark travels to the
  pairing check (the expectations of `cap_sof`, `cap_sol` and `cap_eof`,
  and a line error), and requires PAIR_ERROR, LINE_ERROR and BLOCKED clear
  after each release. It fails on that fault at the derivative, on the same
  line removed from the 9x9 stream control at the 1.1 GHz slice, and on 20
  of the derivative pipeline's 24 reset assignments removed one at a time;
  by reasoning, no output can show the four it passes (see Known
  weaknesses). It shares the run of `reset_access`, since the sign-off
  command allows twelve bench runs.
- **The grade's own RTL untested in CI.** The grade's classifier and
  coverage window are copies of their own, and CI checked them only by the
  equivalence proof, which compares the grade's netlist with that same
  RTL. A classifier that adds where it should subtract fails every run of
  the grade's bench, which CI did not run. CI now runs the sign-off
  command's function checks (lock, design, bench, coverage, mutants) at
  the grade, as it did at the other two levels.

No RTL, constraint, flow or layout file changes, so the hand-off views and
every figure of release 1.5.1 below stand. The runs are in
runs/r73_release_1_5_2.rst (runs R73 to R76).

| Target | Specification | 1.1 GHz slice | 1.2 GHz grade | 7x7 derivative | Status |
|---|---|---|---|---|---|
| Pairing marks in a compute reset | none left after the release | bench run `reset_pairing` passes (R74) | passes (R74) | passes (R74) | met |
| The two faults | each found by CI | the 9x9 stream control's fault fails `reset_pairing` (R73) | the classifier's fault fails all 12 bench runs of CI's function checks (R73) | the stream control's fault fails CI's function checks (R73) | met |
| Layout | release 1.5.1's | final DEF rebuilt byte for byte (R74) | the same | the same | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 32 checks in `make signoff` (R74) | SIGNOFF PASS, 32 checks (R74) | SIGNOFF PASS, 31 checks; frozen, antenna and levels not applicable (R74) | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 32 checks, nothing pending (R75) | SIGNOFF PASS, 32 checks (R75) | SIGNOFF PASS, 31 checks (R75) | met |

Release 1.5.2 is commit 20cd967, the last commit that changes a design,
flow, test or build file; the commits after it change documents and run
records only. Run R74, `make signoff` on a clean clone of 20cd967 with an
empty HOME and the locked limits beside it from the start, exited 0 in 64
minutes with SIGNOFF PASS at all three levels (32, 32 and 31 checks). It
rebuilt the base layers of release 1.0.1 and the three final DEFs of R68
byte for byte (`82995f1c...`, `8c43e284...` and `8ee7401a...`), the record
check found every main figure within 2% of R69's, and every own check
passed at each level and failed on its bad input; the whole testbench on
each final netlist, the new run included, is one of them. Run R75,
`signoff run --release` at each level on R74's checkout, gave SIGNOFF PASS
with 32, 32 and 31 checks in 45, 49 and 33 minutes, each report marked
release and nothing pending. Run R76, `.ci/run` on a clean clone of
20cd967 with an empty HOME, passed at all three levels in 885 s.

What release 1.5.1 left sampled, estimated or not run (the list at the end
of the next section) holds for release 1.5.2 unchanged.

## Release 1.5.1: reg_clk's uncertainty in the shift mode

Release 1.5's shift constraints timed both clock pins as one clock named
`clk`, with `clk`'s 27 ps of setup uncertainty, so the register port's
front end, chain 15 and the ports timed against them were judged with
273 ps less setup margin than the specification's clock table gives
`reg_clk` in every mode. Each clock pin now has a 10 ns clock of the same
waveform with its own uncertainty (setup 27 ps on `clk` and 300 ps on
`reg_clk`, hold 8 ps on both), and the two are related, so the paths between
the domains are still timed in one period. The register port's and chain
15's ports count from `reg_clk`'s mean clock arrival, as in the function
mode, and `scan_en` stays timed from `clk` into both domains with its arcs
in the timing models. The locked limits now list `reg_clk`'s entry first,
so that it binds wherever the `reg_clk` pin is clocked; with release 1.5's
constraints sign-off's `sdc` check fails in shift at every level (run R67).

The clock tree stage repairs hold in the shift mode, so every level is laid
out again (run R68). The 1.1 GHz slice now keeps the grade's routing
reserve on M2 and M4: with release 1.1's, global routing overflowed by one
or two tracks below the reflected kernel macro's south-west corner. The
LEFs, pins, pin orders, scan chains and spare places are those of release
1.5, and so are the supply nets' shapes, so M8, M9, V7 and V8 stay; the
layers up to M7, the netlists, the timing models and both constraint files
change. The integration notes (`doc/integration.rst`, section Release 1.5.1
on a chip that holds 1.1 or 1.5) say what a chip must change. The runs are
in runs/r67_release_1_5_1.rst (runs R67 to R72).

| Target | Specification | 1.1 GHz slice (R69) | 1.2 GHz grade (R69) | 7x7 derivative (R69) | Status |
|---|---|---|---|---|---|
| Setup at SS, function | 909 / 833 / 909 ps clock | +24.9 ps | +24.7 ps | +31.2 ps | met |
| Setup at SS, shift | 10 ns; uncertainty 27 ps on `clk`, 300 ps on `reg_clk` | +870 ps | +772 ps | +893 ps | met |
| Hold at FF, both modes | 8 ps uncertainty | +9.5 ps | +8.9 ps (shift), +9.1 ps (function) | +9.3 ps | met |
| `reg_ack` in a compute reset | never; the access performed after it | bench run `reset_access` passes (R69) | passes (R69) | passes (R69) | met |
| Latency, coverage / captured | at most 15 / 13 (exactly 11 / 7 at the grade) | 11 / 7, every pixel | 11 / 7 | 11 / 7 | met |
| Placed cells, utilization | 54% (grade at most 58%) | 37,267, 53.9% | 40,035, 55.1% | 30,430, 54.1% | met |
| SLVT cells | at most 35% | 6.3% | 7.5% | 4.6% | met |
| Power, busy swath | grade's logic at most 13.57 mW | 38.43 mW (logic 13.67) | 38.66 mW (logic 12.77) | 29.04 mW (logic 11.53) | met (estimate) |
| Static IR drop | within 3% on each rail | VDD 1.96%, VSS 1.73% | VDD 1.31%, VSS 1.29% | VDD 0.89%, VSS 0.97% | met (estimate) |
| DRC | no violation | clean on sign-off's draw, 58 of 288 windows | clean, 58 of 288 | clean, 40 of 200 | met on the draw (see below) |
| Timing models | no arc optimistic against flat timing | 1,830 arcs, least margin 1.00 ps | 1,830 arcs, 1.00 ps | 1,830 arcs, 1.00 ps | met |
| Drop-in | ports, pins, pin order, outline of the 1.1 GHz slice (the derivative: of release 1.4) | frozen check against the base layers passed; LEF unchanged | frozen check passed; LEF unchanged | LEF unchanged | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 32 checks (lock, frozen, equiv, rtl, goals, rebuilt, faults, record) in `make signoff` (R70) | SIGNOFF PASS, 32 checks (R70) | SIGNOFF PASS, 31 checks; frozen, antenna and levels not applicable (R70) | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 32 checks, nothing pending (R71) | SIGNOFF PASS, 32 checks (R71) | SIGNOFF PASS, 31 checks (R71) | met |

Release 1.5.1 is commit b3274a4, the last commit that changes a design,
flow, test or build file; the commits after it change documents and run
records only. Run R70, `make signoff` on a clean clone of b3274a4 with an
empty HOME and the locked limits beside it from the start, exited 0 in 47
minutes with SIGNOFF PASS at all three levels: `ddc_slice` with 32 checks
(lock, frozen, equiv, rtl, goals, rebuilt, faults and record among them),
`ddc_slice_1200` with 32 and `ddc_slice_7x7` with 31 (frozen, antenna and
levels not applicable). It rebuilt the base layers of release 1.0.1 to
R20's final DEF byte for byte, and the three new final DEFs equal those of
R68 (sha256 `82995f1c...`, `8c43e284...` and `8ee7401a...`). Every own check
passed at each level and failed on its bad input. Run R71, `signoff run
--release` at each level on R70's checkout, gave SIGNOFF PASS with 32, 32
and 31 checks in 38, 42 and 31 minutes, each report marked release and
nothing pending. Run R72, `.ci/run` on a clean clone of b3274a4 with an
empty HOME, passed at all three levels in 396 s.

Sampled, estimated or not run in release 1.5.1:

- DRC ran on sign-off's own draw of windows, the same draw each time: 58 of
  the 288 windows at the 9x9 levels and 40 of the 200 at the derivative,
  all clean. No further seed was run on the new layouts, which change every
  layer up to M7, so the derivative's own target of at least half of the windows
  (section Release 1.4) is not met for this layout.
- Power and drop rest on the kit's typical-only SRAM views and are
  estimates. The 1.1 GHz slice's VDD drop (1.96%) is 0.16 points over the
  block's share of about 1.8% that the integration notes give the chip.
- The shift mode's setup is timed by the sign-off command alone. The flow
  repairs hold in both modes but setup in the function mode only.
- The shift mode assumes both clock pins in phase. Skew between them on the
  tester or the chip eats the hold margin between the domains.
- The front end takes `rst_n`'s assertion without a synchronizer, so a fall
  within the setup time of a `reg_clk` edge can leave its request and
  acknowledge flops metastable for that cycle. Either outcome is legal
  there; no test exercises it.
- The metal-only patch flow of release 1.1 (`make LAYOUT_FLOW=patch`,
  `flow/patch.tcl` and its scripts) stays in the tree for that release and
  runs at its commit, 654fecd; no level of release 1.5.1 uses it, and
  neither `make signoff` nor CI runs it.
- Releases 1.0 to 1.5 were not rebuilt from their commits in this round,
  but for release 1.5's layouts, which R67 rebuilt byte for byte from its
  commit.

## Release 1.5: compute reset and scan enable

Two faults that every level shared are mended, and each level is laid out
again from its own netlist:

- **Register port.** The front end acknowledged on the synchronized done
  alone, so a done raised just before `rst_n` fell could raise `reg_ack`
  while the compute logic was in reset, and the write was lost or a read
  returned a value from before the reset. The front end now takes the
  assertion of `rst_n` directly and its release through two `reg_clk`
  edges. In that time it starts and finishes no access and drops the
  request in flight, and once the compute logic leaves reset it makes the
  held access again, so `reg_ack` comes from a performance after the reset.
  The bench run `reset_access` sweeps `rst_n` across a write and a read with
  `reg_clk` locked to the compute clock. It failed 44 trials at every level
  on release 1.4's RTL and passes on this one.
- **`scan_en`.** Both modes held it by case analysis, so it was timed
  nowhere and its hold was never repaired. The shift mode now leaves it free
  and times both clock pins as one 10 ns test clock, which the chip must
  drive on both in shift and capture, so `scan_en`, every scan port and the
  paths between the domains have the scan budget and hold. The flow repairs hold in both
  modes at once, `scan_en` has a port buffer, and the timing models carry
  its setup and hold against both clocks.

The 1.1 GHz slice could not take the change as a metal-only patch, because
the front end's reset pair needs flops with an asynchronous set and clear,
which no spare provides. It is laid out in full, as a drop-in for releases
1.0.1 and 1.1: same LEF byte for byte, pins, pin order, outline and
register map, and the spares at release 1.1's places, all free. The
integration notes (`doc/integration.rst`, section Release 1.5 on a chip that
holds 1.1) say what a chip must change. The layouts and runs are in
runs/r60_release_1_5.rst (runs R60 to R66).

| Target | Specification | 1.1 GHz slice (R61) | 1.2 GHz grade (R61) | 7x7 derivative (R61) | Status |
|---|---|---|---|---|---|
| Setup at SS, function | 909 / 833 / 909 ps clock | +27.1 ps | +29.9 ps | +31.6 ps | met |
| Setup at SS, shift | 10 ns, scan budget 20% | +868 ps | +800 ps | +892 ps | met |
| Hold at FF, both modes | 8 ps uncertainty | +9.7 ps | +7.0 ps | +7.4 ps (shift) | met |
| `reg_ack` in a compute reset | never; the access performed after it | bench run `reset_access`: 0 of 320 trials fail | 0 of 344 | 0 of 320 | met |
| `scan_en` timed | scan budget against both clocks in a mode where it switches | shift mode, one test clock; hold repaired; arcs to `clk` and `reg_clk` in the models | the same | the same | met |
| Latency, coverage / captured | at most 15 / 13 (exactly 11 / 7 at the grade) | 11 / 7, every pixel | 11 / 7 | 11 / 7 | met |
| Placed cells, utilization | 54% (grade at most 58%) | 37,357, 53.9% | 40,113, 55.2% | 30,499, 54.1% | met |
| SLVT cells | at most 35% | 6.7% | 8.0% | 4.9% | met |
| Power, busy swath | grade's logic at most 13.57 mW | 38.43 mW (logic 13.67) | 38.73 mW (logic 12.84) | 29.04 mW (logic 11.53) | met (estimate) |
| Static IR drop | within 3% on each rail | VDD 1.95%, VSS 1.72% | VDD 1.31%, VSS 1.29% | VDD 0.89%, VSS 0.97% | met (estimate) |
| DRC | no violation | clean on sign-off's draw, 58 of 288 windows | clean, 58 of 288 | clean, 40 of 200 | met on the draw (see below) |
| Timing models | no arc optimistic against flat timing | 1,830 arcs, least margin 1.00 ps | 1,830 arcs, 1.00 ps | 1,830 arcs, 1.00 ps | met |
| Drop-in | ports, pins, pin order, outline of the 1.1 GHz slice (the derivative: of release 1.4) | frozen check against the base layers passed; LEF unchanged | frozen check passed; LEF unchanged | LEF equal to release 1.4's | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 32 checks (lock, frozen, equiv, rtl, goals, rebuilt, faults, record) in `make signoff` (R62) | SIGNOFF PASS, 32 checks (R62) | SIGNOFF PASS, 31 checks; frozen, antenna and levels not applicable (R62) | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 32 checks, nothing pending (R63 on b512b2b, R66 on e3dbe82) | SIGNOFF PASS, 32 checks (R63, R66) | SIGNOFF PASS, 31 checks (R63, R66) | met |

Release 1.5 is commit e3dbe82, the last commit that changes a design, flow,
test or build file; the commits after it change documents and run records
only. Run R62, `make signoff` on a clean checkout of b512b2b with an empty
HOME and the locked limits beside it from the start, exited 0 in 70 minutes
with SIGNOFF PASS at all three levels: `ddc_slice` with 32 checks (lock,
frozen, equiv, rtl, goals, rebuilt, faults and record among them),
`ddc_slice_1200` with 32 and `ddc_slice_7x7` with 31 (frozen, antenna and
levels not applicable). It rebuilt the base layers of release 1.0.1 to
R20's final DEF byte for byte, and the three new final DEFs equal those of
R61 (sha256 `00cc0322...`, `597138b8...` and `f5dbeddd...`). Every own check
passed at each level and failed on its bad input, the register port with
its compute reset tied off among them, on which the bench run
`reset_access` fails. Run R63, `signoff run --release` at each level on
R62's checkout, gave SIGNOFF PASS with 32, 32 and 31 checks, each report
marked release and nothing pending. CI on the next commit failed one case
of the register path's unit bench, which still expected the front end to
raise its request during a compute reset. Commit e3dbe82 mends that case
and changes nothing that `make signoff` or the sign-off command reads, and
CI passed on it (run R64). Run R65, `make signoff` on a clean checkout of
e3dbe82 under the same conditions, exited 0 in 98 minutes with SIGNOFF PASS
at all three levels (32, 32 and 31 checks) and the same four final DEFs
byte for byte, and every own check passed and failed on its bad input. Run R66, `signoff run --release` at
each level on R65's checkout, gave SIGNOFF PASS with 32, 32 and 31 checks in 60, 53 and 53 minutes, each
report marked release and nothing pending.

Sampled, estimated or not run in release 1.5:

- DRC ran on sign-off's own draw of windows in every run, the same draw
  each time: 58 of the 288 windows at the 9x9 levels and 40 of the 200 at
  the derivative, all clean. No further seed was run on the new layouts,
  and release 1.5 changes every layer, so the earlier releases' wider
  samples do not carry over. The derivative's own target of at least half
  of the windows (section Release 1.4) is therefore not met for this
  layout.
- Power and drop rest on the kit's typical-only SRAM views and are
  estimates. The 1.1 GHz slice's VDD drop (1.95%) is 0.15 points over the
  block's share of about 1.8% that the integration notes give the chip.
- The shift mode's setup is timed by the sign-off command alone. The flow
  repairs hold in both modes but setup in the function mode only.
- The shift mode assumes both clock pins in phase. Skew between them on the
  tester or the chip eats the hold margin between the domains.
- The front end takes `rst_n`'s assertion without a synchronizer, so a fall
  within the setup time of a `reg_clk` edge can leave its request and
  acknowledge flops metastable for that cycle. Either outcome is legal
  there; no test exercises it.
- Only the floorplans of the earlier releases were laid out; no other was
  tried.
- Releases 1.0 to 1.4 were not rebuilt from their commits in this round.

## Release 1.4: the 7x7 derivative

The level `ddc_slice_7x7` is release 1.1's RTL with a 7x7 kernel, for
systems whose focus kernels fit in 7x7, in its own module, build folder
(`build/ddc_slice_7x7`), sign-off configuration, limits and hand-off set
(`handoff/ddc_slice_7x7/`). Its changed modules are in `rtl_7x7/`, and the
testbench takes the kernel size and module from the defines of
`designs/ddc_slice_7x7.json`. `flow/derivative_7x7.tcl` holds every layout
setting that differs from the other levels, and the floorplan notes (section
The 7x7 derivative) derive its outline. The layout and sign-off runs are in
runs/r46_derivative_7x7.rst (runs R46 to R58).

| Target | Specification | Measured (R47) | Status |
|---|---|---|---|
| Clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +31.6 ps worst slack, 0 TNS (function mode); shift +184.0 ps | met |
| Hold at FF | 8 ps uncertainty | +9.2 ps worst slack at FF | met |
| Throughput | 1 pixel a cycle | 1.000 result words a cycle (bench) | met |
| Latency, captured pixel to result | at most 13 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | at most 15 cycles | 11 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 92 to 97% (edges 3 to 10) | met |
| Outline | 2:1, at most 20,000 um2, every port south | 197.10 x 98.55 um, 19,424 um2 (357 rows), 231 pins south in the 9x9 slice's order | met |
| Utilization, routed and scan-inserted | 54% | 54.1% | met |
| SLVT cells | at most 35% | 4.5% (1,383 of 30,403 cells) | met |
| Static IR drop | within 3% on each rail | VDD 0.98% (6.8 mV), VSS 1.05% (7.4 mV) at 29.0 mW on the busy window | met (estimate) |
| Scan | 16 chains, clock gating | 16 chains (15 x 350 or 351 on `clk`, 85 on `reg_clk`), every flop but the spares and the reset synchronizers | met |
| Spare cells | about 1% | 308 in 22 clusters, 1.02% | met |
| Timing models | no arc optimistic against flat timing | 1,812 arcs at SS and FF, least margin 1.00 ps | met |
| DRC | no violation, sampled on at least half of the windows | no violation on 114 of the 200 windows over seven draws | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the lock, goals, rebuilt (9 views) and faults (11 entries) (R47); 31 with the record in `make signoff` on a clean checkout of 939f721 (R57) and of eacbab8 (R53) | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks, nothing pending (R52 on the layout of R49, R54 on R53's, R58 on R57's) | met |

Release 1.4 is commit 939f721, the last commit that changes a design, flow,
test or build file; the commits after it change documents and run records
only. Run R57, `make signoff` on a clean checkout of 939f721 with an empty
HOME and the locked limits beside it from the start, exited 0 in 87 minutes
with SIGNOFF PASS at all three levels: `ddc_slice` with 32 checks (lock,
frozen, equiv, rtl, goals, rebuilt, faults and record among them),
`ddc_slice_1200` with 32 (lock, frozen, goals, rebuilt, faults and record
among them) and `ddc_slice_7x7` with 31 (lock, goals, rebuilt, faults,
record and every other check; frozen, antenna and levels not applicable).
It rebuilt the 1.1 GHz base and patched DEFs of R20 and R22 and the grade's
DEF of R38 byte for byte, and the derivative's DEF of R46 (sha256
`02dbe8909c9d66d7...`). Every own check passed at each level and failed on
its bad input. Run R58, `signoff run --release` at each level on R57's
checkout, gave SIGNOFF PASS with 32, 32 and 31 checks, each report marked
release and nothing pending. Commit 939f721 differs from eacbab8 only in the
rule of the flow's power figure, which no sign-off or CI target runs (run
R56), and R53 and R54 passed in the same way on eacbab8, with the same four
DEFs. An earlier clean build of eacbab8, R50, was cut off by a shutdown of
the machine during the derivative's part, after both 9x9 levels had passed;
it gives no figure.

The older releases still build from their commits (runs/r42_release_1_3.rst).
Release 1.3 at d8da753 passed in R42 at both levels, the lock included.
Release 1.2 at ecf2d78 (R45) passed 31 checks at each level and failed only
the lock, because its checkout predates the derivative's limits file that
the lock now holds; it rebuilt the DEFs of R20, R22 and R28 byte for byte.
Release 1.0 at 42f5283 (R44) passed 28 checks and failed only the lock: its
limits file predates the outline goals and the two newer limits files are
missing. Its final DEF (sha256 `07ad82f6...`) was not compared with R18's,
which is no longer kept; R21 and R25 did compare it. Every own check passed
in both runs and failed on its bad input. Releases 1.1 (654fecd) and 1.0.1
(826ccb2) were not built from their own commits in this round. They are
shown by the DEFs that every build since rebuilds byte for byte: R22's
patched layout is release 1.1 and R20's base layers are release 1.0.1, both
rebuilt in R42, R45, R53 and R57.

Sampled, estimated or not run at the derivative:

- DRC is sampled: the sign-off draw and seeds 2 to 7 checked 114 of the
  die's 200 windows, all clean. The other 86 windows were never drawn.
- Power (29.0 mW on the busy window) and the drop rest on the kit's
  typical-only SRAM views and are estimates.
- The flow's power figure (`make stage-power`) failed at the derivative at
  commit eacbab8, because its RTL run left out the design file's bench
  defines; commits 51ec773 and 939f721 correct it. At `final` it reads
  10.92 mW of logic power, 5.1% under sign-off's 11.50 mW, over the first
  30 us of the window only (run R56, and the same on R57's build). The
  derivative's power figures in this section are sign-off's.
- Only the first floorplan was laid out; no other macro arrangement or
  outline was tried.
- The timing ECO stage found the routed slack above its margins and added
  no cell, so its timing repair was not exercised at this level.
- A review draw of mutants (`--seed 3`) passed the bars but left one
  survivor in the aligner shared by every level: the enable of the
  column-511 neighbour register with `capture_valid_s5` inverted. By
  reasoning on the pairing rule, every captured line is followed by at
  least fifteen cycles with `cap_valid` low, in which the mutant loads the same
  held pixel that the design loaded, so no stream within the specification
  shows it in a result word; a stream with back-to-back captured lines
  breaks pairing and blocks the results. No test catches it (the derivative's run
  record, section R55: a review draw of mutants).
- The derivative's stream cases take the first ten groups of the 9x9
  cases' Gaussian kernels, so their kernels fall short of unit gain by the
  weight of the groups left out. The cases are bit-exact against the model either way; only the
  match of a scene's reference to its image is a little looser than at 9x9.

## Release 1.3: power of the 1.2 GHz grade

Release 1.3 is a new layout of the level `ddc_slice_1200` whose logic power
(sign-off's `power_mw` less its `macro_power_mw`) is 13.9% below that of
release 1.2 on a busy swath, with everything else of release 1.2 kept. Power
is now taken at both levels from two frames of 256 rows over the frames
alone, 278,800 cycles busy on 94.0% of them, instead of the whole workload
run. The specification (section Power of the 1.2 GHz grade) gives the
workload, window, corner, SRAM figures and target, the design review its
findings P1 to P6, and runs/r32_power_1200.rst the baseline, the breakdown,
the flow's power figure, the layouts and the sign-off runs (R32 to R41).

Two means carry the saving:

- The grade's own RTL (`rtl_1200/`, two of the 21 files) clocks the window
  taps, the context line, the half-plane words and the plane offsets only
  when their value changes: 1,505 flops behind 101 gates with a word
  compare. On a mask these registers changed on 4 to 7% of the edges they
  received. The function is that of release 1.1 cycle for cycle, proved by
  `make LEVEL=ddc_slice_1200 release-rtl-check` register by register. This
  saved 2.0 mW.
- The clock tree's leaves aim at a slew of 75 ps at SS instead of the
  tool's 37.5 ps, which builds fewer tree buffers and keeps the register
  clock pins under sign-off's 60 ps at TT less the grade's 10% margin. The
  flops' clock power grows by under 3% up to 160 ps of slew. This saved
  0.1 to 0.6 mW over the trials.

Power recovery by sizing and threshold voltage found no room at the slack
that closure leaves and is not in the flow. Hold buffers, gate placement and
long nets were estimated at under 0.1 mW each and not tried.

Release 1.3 is commit d8da753. Its layout is that of commit c8ea22c, where
release 1.3 was first named, but c8ea22c does not pass its own sign-off: its
clean `make signoff` (run R40) ended with an error in the make rule of one bad
input, its grade CI failed the floorplan check's placed band, and R40 ran the
1.1 GHz level before the locked limits stood beside the checkout. The
commits after c8ea22c correct the rule (de3f3ec) and the band (3cae971),
change documents and records, and copy the 7x7 derivative's locked limits
into `signoff/` (d8da753), without which the lock check fails at every
level. No layout stage reads any of them. Run R42, `make signoff` on a clean
checkout of d8da753 with an empty HOME and the lock beside it from the
start, exited 0 with SIGNOFF PASS and 32 checks at both levels, the lock
among them, rebuilt the 1.1 GHz base and patched DEFs of R20 and R22 and the
grade's DEF of R38 byte for byte, and passed every own check, each also
failing on its bad input. Run R43, `signoff run --release` at both levels
on that checkout, gave SIGNOFF PASS with 32 checks and nothing pending, each
report marked release (runs/r42_release_1_3.rst).

| Target | Specification | Measured (R38) | Status |
|---|---|---|---|
| Logic power, busy swath | at least 10% below release 1.2's layout, 15.07 mW (R32), so 13.57 mW or less | 12.98 mW (13.9% lower): clock network 3.33, flops 5.82, logic 3.83 mW; 38.88 mW with the SRAMs | met (estimate) |
| Clock at SS, setup | 833 ps, 27 ps uncertainty, 5% OCV | +27.2 ps worst slack, 0 TNS (function mode); shift +128.9 ps | met |
| Hold at FF | 8 ps uncertainty | +7.3 ps worst slack at FF | met |
| Latency, captured pixel to result | exactly 7 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | exactly 11 cycles | 11 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 90 to 97% (edges 3 to 10) | met |
| Drop-in | ports, pins, pin order and outline of the 1.1 GHz slice; LEF of release 1.2 | frozen check against the 1.1 final layout passed; the LEF equals release 1.2's byte for byte | met |
| Macros, spares, scan | macros in their places; 364 spares in their places and kinds; 16 chains | as release 1.2; 16 chains with 6,479 of 6,511 flops, every flop but the spares and the six reset synchronizer flops | met |
| Utilization, routed and scan-inserted | at most 58% | 55.2% | met |
| SLVT cells | at most 35% | 7.7% (3,096 of 40,067 cells) | met |
| Static IR drop | within 3% on each rail; block share about 1.8% | VDD 1.22% (8.5 mV), VSS 1.29% (9.0 mV) at 38.88 mW on the busy window | met (estimate) |
| Timing models | no arc optimistic against flat timing | 1,812 arcs at SS and FF, least margin 1.00 ps | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock, frozen, goals, rebuilt (9 views) and faults (12 entries) (R38); 32 with the lock and the record in `make signoff` on a clean checkout of d8da753 at both levels (R42) | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 32 checks, nothing pending, at both levels (R41 on c8ea22c's build, R43 on d8da753's, R54 on eacbab8's, R58 on 939f721's) | met |

The DRC of the new layout was sampled on 164 of the 288 windows over eight
draws (R38's own and seeds 2 to 8), with no violation (run R39).

## Release 1.2: the 1.2 GHz grade

Release 1.2 adds a second hard macro, the level `ddc_slice_1200`: the RTL of
release 1.1, unchanged, laid out again on all layers at 833 ps for sensor
taps of 1.2 Gpixel/s. It is a drop-in for the 1.1 GHz slice: same module
name, die, pins and pin order, scan ports and 16 chains, macro places, spare
places and kinds, and both latencies in cycles. Its LEF equals the 1.1 GHz
slice's. The specification (section Speed grade at 1.2 GHz) gives its
clock, budgets and limits, the design review its findings S1 to S5, and the
integration notes what a chip must change to take it: the timing models,
power and drop, the scan chain order and the spares' flavour.

Release 1.2 is commit ecf2d78. Synthesis at 833 ps and the flow of release
1.1, with four settings of the grade's own (`flow/grade_1200.tcl`: a denser
M8 mesh, the spares kept in their places at SLVT, a slew margin in repair,
and less routing reserve on M2 to M4), close it. No RTL change was needed.
The closure plan, the layouts that decided the settings and the sign-off
runs are in runs/r26_grade_1200.rst (runs R26 to R30).

| Target | Specification | Measured (R28) | Status |
|---|---|---|---|
| Clock at SS, setup | 833 ps, 27 ps uncertainty, 5% OCV | +26.3 ps worst slack, 0 TNS (function mode); shift +139.0 ps | met |
| Hold at FF | 8 ps uncertainty | +8.8 ps worst slack at FF | met |
| Latency, captured pixel to result | exactly 7 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | exactly 11 cycles | 11 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 92 to 96% (edges 3 to 10) | met |
| Drop-in | die 233.28 x 116.64 um, ports, pins, pin order and outline of the 1.1 GHz slice | frozen check against the 1.1 final layout passed; the LEF equals the 1.1 LEF byte for byte | met |
| Macros, spares, scan | macros in their places; spares in their places and kinds; 16 chains | macros placed by the 1.1 floorplan script; 364 spares at their 1.1 places at SLVT; 16 chains with every flop but the spares and the six reset synchronizer flops | met |
| Utilization, routed and scan-inserted | at most 58% | 54.0% | met |
| SLVT cells | at most 35% | 8.9% (3,374 of 37,825 cells) | met |
| Static IR drop | within 3% on each rail; block share about 1.8% | VDD 1.22% (8.5 mV), VSS 1.43% (10.0 mV) at 36.6 mW workload power | met (estimate) |
| Timing models | no arc optimistic against flat timing | 1,812 arcs at SS and FF, least margin 1.00 ps | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock, frozen, goals, rebuilt (9 views) and faults (12 entries); 32 with the record in R29 | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 32 checks, nothing pending (R30) | met |

The 1.1 GHz slice, level `ddc_slice`, is release 1.1 and still
builds byte for byte: every `make signoff` rebuilds both levels, and the
1.1 level's base and patched DEFs equal R20's and R22's.

## Targets and results of release 1.1

Figures are from run R23, the release run of release 1.1: `make signoff` on a
clean checkout of commit 654fecd, then `signoff run --release` on the same
checkout. Its layout is that of release 1.0.1 (run R20) with a metal-only
patch, and equals the layout of run R22, whose record run wrote
`runs/signoff.csv`, byte for byte.

| Target | Specification | Measured (R23) | Status |
|---|---|---|---|
| Clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +25.7 ps worst slack, 0 TNS (function mode); shift +97.5 ps | met |
| Hold at FF | 8 ps uncertainty | +9.8 ps worst slack at FF | met |
| Throughput | 1 pixel a cycle | 1.000 result words a cycle over the result area (bench) | met |
| Latency, captured pixel to result | at most 13 cycles | 7 cycles, every pixel | met |
| Latency, coverage to result | at most 15 cycles | 11 cycles, every pixel | met |
| Arithmetic stages of the coverage path | at least 70% of the period | 92 to 98% (edges 3 to 10) | met |
| Stream checks | every break of the coverage stream rules reported | early line start reported since release 1.1 (design review, finding 20) | met |
| Metal-only change | base layers, placement, pins and outline of 1.0.1; M8 and M9 untouched | frozen check: 0 cells added, removed, resized or moved, 92 nets rerouted, 0 changes on M8 and M9 | met |
| Utilization, routed and scan-inserted | 54% | 53.8% | met |
| Outline | die area at most 27,210 um2, aspect 1.99 to 2.01, interfaces on the south edge | 233.28 x 116.64 um, 27,209.8 um2, aspect 2.00 (424 rows), every pin south | met |
| SLVT cells | at most 35% | 7.0% (2,579 of 37,029 cells) | met |
| Static IR drop | within 3% on each rail | VDD 1.79% (12.5 mV), VSS 1.55% (10.9 mV) at 34.5 mW workload power | met (estimate) |
| Scan | 16 chains, clock gating throughout | 16 chains (15 x 425 or 426 on `clk`, 85 on `reg_clk`), 61 clock gates; the patch's 10 flops are on no chain | met, see Status |
| Timing models | no arc optimistic against flat timing | every port arc at SS and FF 1.0 ps or more beyond flat timing, with the block's derates (1,812 arcs) | met |
| Spare cells | about 1% of the placed cells | 364 in 26 clusters, 0.99%; 67 used by the patch, 297 left | met |
| Size | about 50,000 placed cells (statement of work); about 37,000 (specification, Size) | 37,029 placed cells, 364 of them spares (31,737 synthesized from the 1.1 RTL) | met against the specification, see Status |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock and the record | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks, nothing pending | met |

What sign-off sampled or estimated in R23, as its notes say:

- DRC ran on 58 of the die's 288 windows of 9.72 um, the first seed's draw.
  Release 1.0.1's layout passed DRC on 165 windows in nine runs
  (runs/r19_release_1_0_1.rst). The patch's wires run through 43 windows.
  Sign-off's draw and runs of the drc check alone with seeds 2 to 24 on the
  same layout checked 40 of them and 198 of the 288 windows in all, with no
  violation. Windows 3,4, 5,1 and 6,1 (column and row from the south-west
  corner) were drawn by none of the 24 draws (runs/r26_grade_1200.rst,
  section Release 1.1: DRC windows of the patch).
- The comparison of the final netlist with the RTL proved 20,582 of 20,711
  compare points. The other 129 (`u_aligner.aligned_r_s8` and others) rest on
  20,000 random cycles. The comparison with the resynthesized netlist
  (`equiv`) is a full proof.
- The SRAM timing and power views are typical only. Paths through an SRAM,
  the power and the IR drop are estimates.
- One set of RC rules serves the slow and the fast corner.
- Power comes from a run without cell delays, so glitch power is left out.

## Release 1.1

Release 1.1 is commit 654fecd, signed off by run R23: `make signoff` on a
clean checkout, beside the locked limits and with an empty HOME, gave SIGNOFF
PASS with 31 checks (frozen, equiv, rtl, goals, rebuilt and the record among
them) in 31 minutes, every own check passed and failed on its bad input, and
`signoff run --release` on the same checkout gave SIGNOFF PASS with 31 checks
and nothing pending. R23 rebuilt the base layers to R20's final DEF and the
patched layout to R22's, byte for byte. It still builds from its commit:

    git checkout 654fecd
    make signoff

Run R31 did so on a clean checkout beside today's locked limits. It rebuilt
the same two DEFs, passed 30 checks and every own check, and failed only the
lock, because the lock now also holds the 1.2 GHz grade's limits file, which
release 1.1 predates.

Release 1.1 reports a coverage line that starts fewer than 528 cycles after
the previous one as a line error, and reads ID 0x0DDC0103. The chip holds the
base layers of release 1.0.1, so the change is made in metal only, on the
spare cells of 1.0.1 (runs/r22_release_1_1.rst). The reason for changing the
frozen RTL is a failing case: the stream cases `early_lines` and `early_sof`
and the bench run `line_starts` fail on the RTL of 1.0.1 (an early `cov_sol`
keeps the results of the rows after it, and neither early start sets
LINE_ERROR) and pass on that of 1.1. `make bad-inputs` runs them on the 1.0.1
RTL and fails unless they fail there.

`make signoff` builds the release in three steps:

1. The base layers: `make base` builds the layout of release 1.0.1 in
   `build/base` from `base/files.f` (the 1.0.1 RTL: `base/rtl/` holds the
   two files that 1.1 changes, the rest is `rtl/`) with the flow of 1.0.1, to
   the same final DEF byte for byte as run R20. It takes about two minutes
   on 15 cores.
2. The patch: synthesis of the 1.1 RTL, then the patch stage, which finds the
   changed registers, maps their cones onto the spare kinds, places them on
   the nearest free spares and routes the changed nets on the base database
   (`flow/patch.tcl`, `scripts/eco_*.py`). About a minute and a half.
3. The final stage, the hand-off views and sign-off, as before. Sign-off's
   `[frozen]` section compares the result with the base's final DEF.

The integration notes (`doc/integration.rst`, section Release 1.1 on a chip
that holds 1.0.1) list the masks that change (M2 to M7 and V1 to V6), the new
ID and what firmware should do.

## Release 1.0.1

Release 1.0.1 is the design and flow of commit 826ccb2, signed off by
run R20 (runs/r19_release_1_0_1.rst). It adds to release 1.0 the outline
limits, timing models with the block's derates, the hand-off views kept in
`handoff/` and checked against every build, 364 spare cells, the whole
testbench on the final netlist as an own check, and DRC on 165 of the 288
windows. `signoff run --release` on R20's checkout gave SIGNOFF PASS with 30
checks, the lock among them, and nothing pending. It builds from its commit
with

    git checkout 826ccb2
    make signoff

Run R24 did so on a clean checkout beside the locked limits. It gave SIGNOFF
PASS with 30 checks and R20's final DEF, and every own check passed and
failed on its bad input. Every build of release 1.1 also rebuilds this
layout in `build/base`, byte for byte.

Release 1.0 is commit 42f5283 (run R18). It still builds from its commit:

    git checkout 42f5283
    make signoff

Its limits file predates the outline goals, so beside today's specification
its `signoff lock` reports that file as changed. Run R21 rebuilt it with
`make signoff` from a clean checkout of 42f5283, without the locked limits
beside it. It gave R18's final DEF byte for byte and SIGNOFF PASS with 28
checks, and every own check passed and failed on its bad input. Run R25
repeated this on the day of release 1.1, with the same result.

## Status

Release 1.5.2 is signed off at commit 20cd967 (runs R74 to R76, section
Release 1.5.2 above). It adds the bench run `reset_pairing` and the grade's
function checks in CI to release 1.5.1, whose layouts it rebuilds byte for
byte, and passes every check of the sign-off command and every own check
at each level.

Release 1.5.1 is signed off at commit b3274a4 (runs R69 to R72, section
Release 1.5.1 above). Each level is laid out again and passes every check
of the sign-off command, beside the locked limits that now bind `reg_clk`'s
entry in both modes, and every own check.

Release 1.5 is signed off at commit e3dbe82 (runs R62 to R66, section
Release 1.5 below). Its shift constraints give `reg_clk` 27 ps of setup
uncertainty, and with today's locked limits its sign-off fails the `sdc`
check at every level (run R67); release 1.5.1 replaces it.

Release 1.4, the 7x7 derivative, is signed off at commit 939f721 (runs R57
and R58, above). At that commit the two 9x9 levels rebuild release 1.3's
layouts byte for byte and pass at every check as well. Release 1.5 lays out
all three levels again, so the layouts of releases 1.1 to 1.4 build only
from their own commits.
Release 1.3 is signed off at commit d8da753 (runs R42 and R43, above).
Run R38, the sign-off command with `--record`
on the grade's new layout, gave SIGNOFF PASS with 31 checks (lock, frozen,
equiv, rtl, clocks, goals, rebuilt and faults among them; antenna, levels
and record not applicable): logic power 12.98 mW on the busy window, 13.9%
below release 1.2's 15.07 mW (run R32), with setup +27.2 ps at SS, hold
+7.3 ps at FF, both latencies exact, SLVT 7.7%, routed utilization 55.2% and
a drop of 1.22% on VDD and 1.29% on VSS.

Run R40, `make signoff` on a clean checkout of commit c8ea22c beside the
locked limits and with an empty HOME, rebuilt both levels in 100 minutes and
gave SIGNOFF PASS at each: `ddc_slice` with 31 checks (frozen, equiv, rtl,
goals, rebuilt, faults and record among them; the lock was not applicable in
that level's run, because the locked limits were put beside the checkout
after it, and `--only lock` on the same checkout then passed) and
`ddc_slice_1200` with 32 (lock, frozen, goals, rebuilt, faults and record
among them). The 1.1 level's base and patched DEFs equal R20's and R22's
byte for byte, and the grade's equals R38's. Every own check passed at both
levels and failed on its bad input, but the make rule of the grade's new bad
input, the netlist proof against release 1.1 with a moved data input, looked
for a verdict that the checker no longer gives, so `make signoff` ended with
an error there. Commit de3f3ec corrects the rule, and
`make LEVEL=ddc_slice_1200 bad-inputs` on the same checkout with it passed.
Run R41, `signoff run --release` at each level, gave SIGNOFF PASS with 32
checks and nothing pending at both levels, each report marked release. The
DRC of the new layout was sampled on 164 of the 288 windows over eight draws,
all clean (run R39). The layouts before it failed sign-off twice, on faults that
the flow could not see, and the runs record both (R36: the RTL reader took
the window taps for a memory; R37: one clock gate's ten taps at 60.2 ps of
clock slew against 60).

The 1.2 GHz grade of release 1.2 passed sign-off. Run R28, the sign-off command on the
grade's layout with `--record`, gave SIGNOFF PASS with 31 checks (lock,
frozen, goals, rebuilt, faults and mutants among them; antenna, levels and
record not applicable), and every own check passed and failed on its bad
input. Run R29, `make signoff` on a clean checkout of commit ecf2d78
beside the locked limits and with an empty HOME, rebuilt both levels and gave
SIGNOFF PASS at each: `ddc_slice` with 32 checks (lock, frozen, equiv, rtl,
goals, rebuilt, faults and record among them) and `ddc_slice_1200` with 32
checks (lock, frozen, goals, rebuilt, faults and record among them), with
only antenna and levels not applicable. Every own check passed at both levels
and failed on its bad input. The 1.1 level's base and patched DEFs equal
R20's and R22's byte for byte, and the grade's final DEF equals R28's.
Run R30, `signoff run --release` on the same checkout, passed the release
bars at both levels with nothing pending: SIGNOFF PASS with 32 checks for
`ddc_slice` and for `ddc_slice_1200`, each report marked release.

Release 1.1 is signed off. Run R23, `make signoff` on a clean checkout of
commit 654fecd, gave SIGNOFF PASS with 31 checks (the lock, frozen, equiv,
rtl, goals, the rebuilt views and the record among them; antenna, levels and
faults not applicable), and the `--release` run on the same checkout passed
the release bars with nothing pending. Run R29 rebuilt the same layouts from
the checkout of release 1.2 and passed 32 checks, the faults check, new in
release 1.2, among them. Run R22 had renewed
`runs/signoff.csv` on the same layout. The project's own checks passed on
the same layout, and each failed on its bad input: SLVT share, routed
utilization, a shift through all sixteen chains, no unknown `res_valid` or
`reg_ack` after reset, the whole testbench on the patched netlist with the
kit's logic cell models, the reach of the asynchronous reset assertion, the
latency stage table, the agreement of the hand-off views, the timing models'
port arcs against flat timing, the spare cells, and every register of the
patched netlist against the resynthesized RTL.

The size differs from the statement of work, whose about 50,000 placed cells
is an estimate. The kernel extent is the design's sizing parameter and 9 is the largest that the
statement of work accepts, so the specification corrects the planned size to
about 37,000 placed cells, with the count of each unit (specification, section
Size; run record R12: renderer 13,992, classifier 6,738, tracker 3,660,
coverage window 3,111, register file 2,043, aligner 1,532, kernel bank 745,
the rest 1,110). Release 1.1 places the 37,029 cells of 1.0.1, 36,665 of them
logic and 364 spares, and release 1.5.1 places 37,267, 364 of them spares
(run R69). We neither pad the design nor cut its function, and
nothing is pending.

Still open:

- What release 1.5.1 sampled, estimated or did not run is listed in its
  section above, and the derivative's earlier figures in section Release
  1.4.
- Every figure that passes through an SRAM rests on the kit's typical-only
  SRAM timing and power models and is an estimate.
- The timing ECO stage (`flow/eco.tcl`) found the routed slack above its
  margins at every level of release 1.5.1 and repaired only slew and load
  (4 cells at the 1.1 GHz slice, 1 at the grade, none at the derivative). Its
  setup and hold repair was run once, on an earlier 7x7 routed database with
  a raised hold margin.

Known weaknesses, found by probes and tests and not yet changed:

- A mutant of the aligner, `capture_valid_s5` inverted in the enable of the
  column-511 neighbour register, survives a review draw (R55) at every
  level that shares the aligner. By reasoning, no stream within the
  specification shows it in a result word; no test catches it, and no
  proof of that was run.

- A column-511 line end exactly six cycles before a `cap_sof` would override
  the FRACTION_INIT load. Legal streams leave at least seven line periods
  between frames, so it cannot happen within the specification; no check
  guards it.
- From a line error to the next `cov_sof` the pairing rule is not specified,
  so PAIR_ERROR may or may not be set in that time.
- An early `cov_sof` of eight cycles or less changes no result word, only
  LINE_ERROR and BLOCKED, so a bench that compared results alone would miss
  it; the cases compare STATUS as well.
- The bench run `model_case` now takes about 299,500 cycles,
  `lines,spoiled_end,line_starts` about 290,000 and
  `reset_access,reset_pairing` up to 310,700 (at the grade), against the
  bench's watchdog of 400,000. The sign-off command allows twelve bench
  runs, so `line_starts` shares a run with `lines` and `spoiled_end`, and
  `reset_pairing` one with `reset_access`.
- Four mutants of the stream control survive the whole bench at the
  derivative (R73): the reset of the spoiled flag removed from any one of
  the expectation pipeline's stages 2 to 5. By reasoning no output can
  show them: the flag is read only where a `cap_sof` is paired, and after
  a compute reset an expectation of `cap_sof` needs a `cov_sof` and five
  line starts after it, while a stale flag leaves stage 5 within four cycles of
  the release. No proof of this was run.
- The metal-only patch flow (`make LAYOUT_FLOW=patch`) places on the spares
  by an estimate of wire length, not delay, and its timing is known only once
  it is routed. No level of release 1.5 uses it.
- The tracker settles line by line within one step only where the scene is
  smooth over the kernel. With a sharp-edged mask and a unit kernel, the
  bilinear blur leaves residuals of up to about 250 at edges, and a prototype
  of the loop saw FY wander three steps off target. The closed-loop tests use
  a threshold or a soft grating for this reason.
- The flow repairs hold in the shift mode and the function mode together,
  but times setup in the function mode only. The shift mode's setup, with
  most of its 10 ns period to spare (over 0.8 ns at every level, the reset
  bound being the tightest), is timed by the sign-off command alone.
- The shift mode times the two clock pins as related clocks of one 10 ns
  waveform, in phase at the pins. Skew between the two pins on the tester or
  the chip comes out of the hold margin of the paths between the domains,
  which the block does not know.
- The register port's front end takes the assertion of `rst_n` without a
  synchronizer. A fall of `rst_n` within the setup time of a `reg_clk` edge
  can leave its request and acknowledge flops metastable for that cycle, and
  either outcome is legal there, since the compute logic is not yet in reset
  at that edge. The path is bounded to one compute period; no test exercises
  the metastable case.
- In the 1.2 GHz grade the launch clock still arrives after the capture clock
  on the critical stages (up to 48 ps on the aligner's captured edge 4 and
  38 ps on the tracker in release 1.2). A tighter skew bound on the tree lost
  11 ps and was dropped, and release 1.3 did not try banks at equal depth,
  since setup is met with the skew and it costs no power.
- The flow's power figure (`make stage-power`) covers only the first 30 us of
  the 232 us window, because the simulator's activity recording of the whole
  window did not finish in 44 CPU minutes. It read 6.3% under sign-off on
  release 1.2's layout, 6.7% under on release 1.3's p14 trial and 5.1%
  under at the 7x7 derivative (R56).
- Release 1.3's saving rests on the workload's data: the registers gated on a
  change hold mask pixels and contexts, which repeat over flat areas. A
  workload of random pixels would save less. Glitches in the new word
  compares are not counted by sign-off's power.
- Power recovery by sizing and threshold voltage changed no cell at the
  slack that closure leaves (trials p8 and p9), and hold buffers, gate
  placement and long nets were only estimated (under 0.1 mW each).
- The grade's SLVT share by unit can be counted only for registers, because
  the flat netlist names the logic cells by number.
- The timing models are checked against flat timing only at the constraints'
  port slews and 5 fF load. Elsewhere their tables keep the writer's shape
  with the derates applied. The clock tree tables are derated but not
  compared with flat timing.
- The spare flops and the kit's macro models: the gate-level checks need the
  project's own models of the spare DFFHQNx1 and of the three SRAM macros,
  because the kit's are built on a primitive that the set-up refuses or are
  wrong (design review, finding 19).

## Building and testing

The test command that CI runs (through `.ci/run`) is

    make ci

It runs the three levels side by side, each in a make of its own whose
output goes to `build/ci_levels/LEVEL.log` and is printed once all have
ended. For the 1.1 GHz slice it runs the model's tests, the unit benches,
the sign-off command's function checks (lock, design, bench, coverage,
mutants), synthesis and placement, the project's floorplan and scan check
(and its bad input), the sign-off command's early check on the placed
design, the reach of the reset assertion and the equivalence of the placed
netlist with the RTL. For the 1.2 GHz grade and the 7x7 derivative it runs
the function checks on the level's own RTL and bench configuration, then
the same steps from synthesis on. It took 15 minutes (885 s) in run R76,
on a clean clone of commit 20cd967 with an empty HOME, while three
sign-off runs of R75 loaded the machine. Run R72, on release 1.5.1,
before the grade's function checks were added, took 396 s.

Every make target takes `LEVEL=ddc_slice` (the default, the 1.1 GHz slice,
built in `build/`), `LEVEL=ddc_slice_1200` (the 1.2 GHz grade, built in
`build/ddc_slice_1200/`) or `LEVEL=ddc_slice_7x7` (the 7x7 derivative, built
in `build/ddc_slice_7x7/`). `make signoff` rebuilds the three levels from
the checkout to GDS and the hand-off views, runs the sign-off command in
full on each, and then each level's own checks, each also on a bad input.
The levels run side by side, four jobs each, once the 1.1 GHz slice's final
layout is built, with each level's output in `build/signoff_levels/`.
It took 47 minutes for the three levels in run R70. `make base` builds the base layers of release 1.0.1 alone,
which the 1.1 GHz slice's sign-off compares its pins and outline with.
`make views` (part of `make signoff`) writes the hand-off
set into `build/layout/handoff/`: GDS, LEF, Liberty at SS and FF with the
block's derates, the scan-inserted netlist, SPEF, a stand-alone SDC for each
mode, the scan chains, the spare cell list and the pin order file, listed
with their sources in `contents.txt`. All but the GDS and the SPEF are also
kept in `handoff/`, and the sign-off run fails if they differ from the ones
just built. `make handoff-update` renews them after a layout change. At the
grade's level, `make release-rtl-check` proves the grade's netlist against a
netlist of release 1.1's RTL register by register (an own check of `make
signoff`), and `make stage-power STAGE=cts` (or `place`, `route`, `eco`,
`final`) gives a layout stage's power from the workload's activity.
`scripts/power_breakdown.py` sums a sign-off run's per-instance power by
class, unit and register bank. `make port-timing-check` sets the timing
models' port arcs beside flat timing and fails on any optimistic arc,
`scripts/drc_windows.py` lists the windows that sign-off DRC runs checked,
`make layout-picture` draws the level's picture above from its final DEF,
and `make endpoint-classes` counts the setup endpoints that a target period
would fail. The integration notes (`doc/integration.rst`) say how each view
was made and what the chip team needs to hook the block up.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesizer, layout tool, simulator and
equivalence checker listed in `tools/README.rst`, OpenROAD for the layout
picture of the flow, KLayout for the GDS merge and the DRC window list,
ImageMagick for the README's picture, Verilator, and Python 3.11 with its
standard library.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, floorplan, clocking, integration notes, register duplication |
| `rtl/` | the RTL, one module per file (`files.f` lists them) |
| `rtl_1200/` | the 1.2 GHz grade's own copies of the coverage window and the classifier, which clock repeating registers only on a change, and the grade's file list |
| `rtl_7x7/` | the 7x7 derivative's top `ddc_slice_7x7` and its copies of the six modules that the kernel size changes, and its file list |
| `tb/` | the self-checking testbench and the SRAM and cell models |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | stream cases from the model (`cases/` for 9x9, `cases_7x7/` for the derivative), unit benches, bad inputs of the own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, for every level (the period comes from `CLK_PERIOD_PS`) |
| `designs/` | the design files of the 1.2 GHz grade and of the 7x7 derivative |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock tree, routing, ECO, metal-only patch, final and view stages; each level's own settings |
| `base/` | the RTL files of release 1.0.1 that later releases change, and the 1.0.1 file list, from which the base layers are rebuilt |
| `scripts/` | the project's own checks, the timing model correction, the metal-only patch, the power breakdown and stage power figure, and layout helpers |
| `handoff/` | the hand-off views of the 1.1 GHz slice, in `handoff/ddc_slice_1200/` those of the 1.2 GHz grade and in `handoff/ddc_slice_7x7/` those of the 7x7 derivative, generated by `make views` |
| `tools/` | everything that names the four tools: synthesis script, make includes, versions |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, open items |
| `runs/` | table of runs and their records |
