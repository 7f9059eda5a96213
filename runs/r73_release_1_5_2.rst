R73 to R76: a compute reset across the pairing marks, and the grade's bench in CI
==================================================================================

Two faults, each one line of RTL, passed every test that CI ran on commit
04981c9 (release 1.5.1's records):

- In the derivative's stream control (``rtl_7x7/ddc_stream_control.sv``),
  the reset assignment of ``expect_eof_s3`` removed, so that the third
  stage of the pairing expectation keeps its value through a compute reset.
- In the grade's classifier (``rtl_1200/ddc_classifier.sv``), the residual
  ``residual_t`` taken as the sum of the aligned and the reference pixel
  instead of their difference.

Release 1.5.2 adds the test that each one lacked. No RTL, constraint, flow
or layout file changes, so the layouts, hand-off views and figures of
release 1.5.1 stand, and R74 shows the layouts rebuilt byte for byte.

R73: the two faults, and the new bench run
------------------------------------------

Each fault was applied to a copy of the file, with a file list that names
the copy, and the level's bench was built and run with
``scripts/run_cases.sh`` and the level's design file.

**The derivative's fault.** On 04981c9's bench all twelve runs of
``designs/ddc_slice_7x7.json`` passed. No run had a compute reset while the
expectation of the frame's last pixel (``cap_eof``) was in the third stage
of the expectation pipeline. With the fault, that expectation outlives the
reset, reaches the pairing check three cycles after the release, meets an
empty cycle there and sets PAIR_ERROR and BLOCKED. The next ``cap_sof``
that is paired lifts the block, so no result word changes: only STATUS
shows the fault, and no run read STATUS at that point.

The new bench run ``reset_pairing`` (commit 8ea9b6a) lets ``rst_n`` fall,
for eight cycles, in each of the thirteen cycles from two before to ten
after each of four coverage pixels whose mark travels to the pairing check:
the first paired pixel of the frame (the expectation of ``cap_sof``), the
first paired pixel of the next line (``cap_sol``), the frame's last pixel
(``cap_eof``) and a pixel lost in the middle of that line (a line error).
The frame's pins end with the reset. After each release STATUS is read: the
bench model and the run itself require PAIR_ERROR, LINE_ERROR and BLOCKED
clear. A frame after the sweep must pair. The sign-off command allows
twelve bench runs and every level has twelve, so ``reset_pairing`` shares
the run of ``reset_access`` in the three design files.

On the RTL of all three levels ``reset_pairing`` passes. With the fault it
fails at the derivative, and with the same line removed from the 9x9 stream
control (``rtl/ddc_stream_control.sv``, used by the 1.1 GHz slice and the
grade) it fails at the 9x9 bench as well:

::

    MISMATCH run reset_pairing cycle 106186: STATUS read 00000201: bit 0 expected 0 bit 9 expected 0

To see its reach, each of the 24 reset assignments of the derivative's
expectation pipeline (valid, ``cap_sof``, ``cap_sol`` and ``cap_eof``
marks, spoiled flag and line error, stages 2 to 5) was removed in turn, and
``reset_pairing`` run alone on each. It fails on 20 of them. The four that
survive it, the spoiled flag in stages 2 to 5, also survive the derivative's
whole bench. By reasoning, no output can show them: the flag is read only
where a ``cap_sof`` is paired, and after a compute reset an expectation of
``cap_sof`` needs a ``cov_sof`` and five line starts after it, while a stale flag
leaves stage 5 within four cycles of the release. No proof of this was run.

The runs' lengths, against the bench's watchdog of 400,000 cycles:

=================================  =============  =============  =============
Run                                ``ddc_slice``  grade          derivative
=================================  =============  =============  =============
``reset_pairing`` alone            243,018        244,229        186,384
``reset_access,reset_pairing``     298,571        310,702        242,284
=================================  =============  =============  =============

The twelve runs of the 1.1 GHz slice's bench took 22 s together, one after
another on this machine, of which ``reset_pairing`` took 1.9 s.

**The grade's fault.** The grade's bench fails 11 of its 12 runs on it on
04981c9's bench (``reset_access`` alone passes), the first at the
workload's first result word:

::

    MISMATCH run workload cycle 14827: res_valid 1 expected 1, captured pixel (0, 0), fields differ: D_T

CI did not run that bench. At the grade it ran the floorplan and scan
check, the early sign-off run, the reset reach and the equivalence proof,
and that proof compares the grade's netlist with the grade's own RTL, so it
holds with the fault. The function checks ran only at the 1.1 GHz slice,
whose bench uses ``rtl/ddc_classifier.sv``, and at the derivative. Since
commit 20cd967 CI's ``ci-grade`` target, which the grade and the derivative
share, starts with the sign-off command's function checks (lock, design,
bench, coverage, mutants) on the level's own RTL.

**The CI targets on each fault.** On clean clones of 20cd967, each with one
fault applied, ``make LEVEL=ddc_slice_1200 function-check`` and ``make
LEVEL=ddc_slice_7x7 function-check`` (with the checks cut to lock, design
and bench) both failed, with SIGNOFF FAIL:

::

    grade:       FAIL  bench        0 of 12 items passed
    derivative:  FAIL  bench        15 of 16 items passed
                 fail run/test=reset_access,reset_pairing,reg_clk_cycles=11: ... run reset_pairing cycle 162094:
                 STATUS read 00000201: bit 0 expected 0 bit 9 expected 0

On the unchanged tree the function checks passed at all three levels, run
side by side in 257, 288 and 217 s (bench, coverage and mutants each
PASS).

R74: make signoff
-----------------

``make signoff`` on a clean clone of 20cd967 with an empty HOME, the locked
limits beside it and ``build`` a link to an empty folder, exited 0 in 64
minutes, the last 10 of them beside R75's first two runs. It rebuilt the
base layers of release 1.0.1 and the three final DEFs byte for byte
(``ff64e7c3...``, ``82995f1c...``, ``8c43e284...``, ``8ee7401a...``, those
of R20 and R68), and gave:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels

The bench and gatesim checks ran the new run ``reset_access,reset_pairing``
on the RTL and on both netlists, and ``record`` found every main figure
within 2% of ``signoff.csv``: the figures are those of R69. Every own check
passed at each level, the whole testbench on the final netlist with the
kit's cell models among them (``make gate-sim-check``, the new run
included), and each failed on its bad input; the register port with its
compute reset tied off still fails the run that now holds ``reset_access``
and ``reset_pairing``, at ``reset_access``.

R75: the release bars
---------------------

``signoff run CONFIG --release`` at each level on R74's checkout, each with
an ``--out`` of its own and four jobs. The 1.1 GHz slice's and the
derivative's ran side by side from ten minutes before R74 ended, and the
grade's from seven minutes after it ended:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels            (45 min)
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels       (49 min)
    SIGNOFF PASS ddc_slice_7x7: 31 passed; not applicable: frozen, antenna, levels  (33 min)

Each report is marked release, and nothing is pending.

R76: CI
-------

``.ci/run`` on a clean clone of 20cd967 with an empty HOME passed at all
three levels in 885 s, beside R75's three runs. At the grade it now runs the
function checks first (bench 16 of 16 items, coverage, mutants; 177 s for
the bench check), then the placement checks as before.
