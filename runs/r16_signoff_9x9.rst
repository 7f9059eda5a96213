R16 and R17: full sign-off of the 9x9 design
============================================

R16 rebuilt commit 96550b8 (RTL of 501e91e) from a clean checkout to GDS and
ran the sign-off command in full with ``--record``, which renewed
``runs/signoff.csv``: the 7x7 figures there would have failed the record
check. R17 then ran ``make signoff`` on a clean checkout of commit 064a479,
which differs from R16's only in documents and that record, so that the
record check is judged too and the project's own checks run on the same
layout.

Sign-off
--------

R16 ended ``SIGNOFF PASS ddc_slice: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` in 25 minutes on 8 jobs. R17:

::

    PASS  slack        42 of 42 items passed, 254 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  mutants      2 of 2 items passed, 1263 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ddc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clean clone, which has no copy of the locked
limits beside it; ``signoff lock`` passes in the project's checkout.

==================================  ==================  ==================
Figure                              R11 (7x7)           R16 and R17 (9x9)
==================================  ==================  ==================
Setup WNS at SS, function mode      +33.4 ps            +36.6 ps
Setup WNS at SS, shift mode         +140.4 ps           +159.5 ps
Hold WNS at FF                      +7.7 ps             +7.2 ps
Synthesized cells                   25,595              31,634
Placed cells                        29,167              36,712
Cell area (um2)                     4,640               5,920
Die (um)                            196.56 x 98.28      233.28 x 116.64
Workload power                      25.2 mW             34.6 mW
IR drop, VDD and VSS                1.50%, 2.43%        1.84%, 1.69%
Port skew at SS (clk)               n/a                 8.4 ps (limit 45.5)
DRC, router, opens, shorts          0                   0
Lines and branches covered          100%, 100%          100%, 100%
Mutants caught                      30/30, 20/20        30/30, 20/20
Bench runs, gate-level runs         15, 22              16, 24
==================================  ==================  ==================

Own checks (R17)
----------------

::

    SLVT share 6.3% (limit 35.0%)
    utilization 53.7% (target 54%, band 50% to 58%)
    scan shift: 16 passed, 0 failed
    reset X check: 466 samples, 0 with res_valid or reg_ack unknown
    PASS: the reset assertion reaches only the reset synchronizers
    latency table: every arithmetic stage of the coverage path uses 70% of the period or more

Every own check then failed on its bad input (``make bad-inputs``).

The routed stage table (``make latency-check``, the layout tool's extraction):

====  =====================================  ========  =====  ========  ========  =====
Edge  Coverage path stage                    Used ps   Share  Captured  Used ps   Share
====  =====================================  ========  =====  ========  ========  =====
1     input register                         754.2     83%
2     window registers                       722.6     79%
3     group sums (pre-add)                   871.0     96%
4     Booth rows, three 3:2 levels           854.5     94%
5     seven 3:2 levels                       855.2     94%    1         803.1     88%
6     last level, kernel sum add             853.2     94%    2         572.6     63%
7     gain product in carry-save             827.8     91%    3         862.9     95%
8     add, offset, round, clip               846.3     93%    4         876.4     96%
9     residual, half-plane products          858.3     94%    5         592.5     65%
10    half-plane sums and sign               878.7     97%    6         359.0     39%
11    result register                        745.6     82%    7         745.6     82%
====  =====================================  ========  =====  ========  ========  =====

Every arithmetic stage of the coverage path, edges 3 to 10, uses 91% of the
period or more.

Not checked: ``rebuilt`` (no committed view is listed for it), ``levels`` (one
level), ``faults`` (none listed), ``antenna`` (the kit has no rules) and
``frozen`` (no ECO configuration). The ECO stage had nothing to repair.
Every SRAM figure rests on typical-only views and is an estimate.
