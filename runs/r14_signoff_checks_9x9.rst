R14: sign-off checks on the first clean 9x9 layout
==================================================

The layout of R13 (RTL of commit 501e91e, flow of commit 7e37171) was judged by
the sign-off command in parts while the testbench was finished:
``--only logic,timing,layout,decks``, then ``--only
lock,design,bench,coverage,mutants`` once the testbench was in (commit
0096174), and ``--only ir`` again after the bump model changed.

Result
------

Every check that ran passed but two:

::

    FAIL  ir           0 of 2 items passed, 803 s
            fail drop/VDD: 4.083 % (at most 3), 28.6 mV at u_aligner.u_neighbour_gate.u_icg (170.154, 19.71)
            fail drop/VSS: 3.6546 % (at most 3), 25.6 mV at _41660_ (170.262, 19.98)
    PASS  mutants      2 of 2 items passed, 338 s
            note: survivor 26 (all): rtl/ddc_wallace_sum.sv:91: ...g_kernel[0].u_kernel_sum.u_wallace.g_level[0].g_column[15].g_adder[17].a stuck at 0 in 'a & b'

The drop map showed no local hot spot: every cell sat 2 to 4% down, even those
beside a bump. The configuration fed each bump at one point of its M9 strap,
so the thin M9 around that point carried each bump's whole current. A bump's
16 um pad lands on the strap along those 16 um, so the configuration now feeds
each strap at five points over the pad (``signoff/ddc_slice.toml``, commit
947e0df). The drop is then largest at the north end of the two coverage
macros, where they stand side by side, as the plan expected:

::

    PASS  ir           2 of 2 items passed, 552 s
    drop/VDD: 1.836 % (at most 3), 12.9 mV at hold6045 (19.683, 114.75)
    drop/VSS: 1.6879 % (at most 3), 11.8 mV at u_coverage_window_u_line_buffer_0_u_macro_clock4308 (19.737, 115.02)

The mutants check passes its bar (29 of 30 and 20 of 20), but a survivor gets
a better test; that is the work of the next run.

=============================  ==============  ==============
Figure                         7x7 (R11)       9x9 (R14)
=============================  ==============  ==============
Setup WNS at SS (func)         +33.4 ps        +36.6 ps
Hold WNS at FF                 +7.7 ps         +7.2 ps
Workload power                 25.2 mW         34.6 mW
Static IR drop, worst rail     2.43%           4.08%, then 1.84% (pad)
Coverage, lines and branches   100%, 100%      100%, 100%
Mutants                        30/30, 20/20    29/30, 20/20
Bench runs                     15 of 15        16 of 16
Gate-level runs                22 of 22        24 of 24
DRC, LVS                       pass            pass
=============================  ==============  ==============

The bench measured one result word a cycle, a captured latency of 7 cycles and
a coverage latency of 11 on every pixel.

Thin margins read again
-----------------------

The 7x7 design's worst function path ran from the aligner's weight register to
the horizontal blend, and its hold margin at FF was 7.7 ps. On this layout:

* Setup. The worst path at SS (+36.6 ps) runs from a half-plane product
  register of the classifier (edge 9) to ``defect_s10``: the half-plane sum,
  its sign and the OR of eight signs, 787 ps of logic. Its launch clock
  arrives 42 ps after the capture clock, which is what limits it; the aligner
  path now has more slack.
* Hold. The worst hold at FF (+7.2 ps) is a scan stitch inside the coverage
  window, from ``g_edge[4].stored[77]`` to the SI pin of
  ``next_pair_even[75]``: one flop's output straight into the next flop's
  scan input, with the capture clock 23 ps later than the launch clock. The
  flow repairs hold to a margin of 10 ps on its own extraction, which sign-off
  reads about 3 ps tighter.

The routed stage table on this layout (``make latency-check``, the layout
tool's extraction) puts the arithmetic stages of the coverage path, edges 3 to
10, at 96, 94, 94, 94, 91, 93, 94 and 97% of the period.

Not run here: ``gatesim`` ran separately on the same layout (24 of 24), and the
record check, which compares with runs/signoff.csv, waits for the full run.
