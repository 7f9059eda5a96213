Latency stages
==============

Both latency paths leave the south edge and come back to it, so every stage
of the pipeline is timed on its own. The table gives, for each edge, the
worst path into the registers that the edge loads, on the signed-off layout
of run R22 (release 1.1, the layout of 1.0.1 with the metal-only patch). It is written by ``make
latency-check`` from the final database and its extracted parasitics at SS,
with the function-mode constraints, 27 ps of setup uncertainty and the 5%
derates. Used is the period minus the slack, so it includes the setup time
and the uncertainty. The check fails if an arithmetic stage of the coverage
path uses less than 70% of the 909 ps period.

Edges are counted on the coverage path, as in the specification's pipeline
table. The captured path starts D = 4 edges later, so its edge n is coverage
edge n + 4, and its last three edges share the classifier's residual
registers and the result register with the coverage path.

====  =====================================  ========  =====  ========  ========  =====
Edge  Coverage path stage                    Used ps   Share  Captured  Used ps   Share
====  =====================================  ========  =====  ========  ========  =====
1     input register                         790.5     87%
2     window registers                       809.6     89%
3     group sums (pre-add)                   887.0     98%
4     Booth rows, three 3:2 levels           854.1     94%
5     seven 3:2 levels                       889.5     98%    1         770.1     85%
6     last level, kernel sum add             869.5     96%    2         567.2     62%
7     gain product in carry-save             843.0     93%    3         883.7     97%
8     add, offset, round, clip               856.7     94%    4         890.1     98%
9     residual, half-plane products          840.3     92%    5         603.5     66%
10    half-plane sums and sign               880.7     97%    6         290.4     32%
11    result register                        626.1     69%    7         626.1     69%
====  =====================================  ========  =====  ========  ========  =====

Every arithmetic stage of the coverage path, edges 3 to 10, uses 92 to 98% of
the period (91 to 97% on the layout of release 1.0, run R17). The patch of
release 1.1 reaches edges 1 and 2 only: the worst path of edge 2 now ends at
``expect_spoiled_s2`` through the patch's gates (716.0 ps in release 1.0.1),
and the worst path of edge 1, into the column counter, is 20.8 ps longer
(769.7 ps). We did not trace whether the patch's extra loads on the line
check's nets or the rerouted neighbours added it. Edges 1, 2 and 11 are transport stages (input register, window
registers, result register). The captured path's edges 2, 5 and 6 carry little
logic on the captured side (the neighbours from the line buffer, the residual
subtraction and its copy one edge later), so they are short. The
interpolation itself is in its edges 3 and 4.

The 7x7 design of run R5 had one stage fewer on the coverage path and
measured 89 to 97%.

The 1.2 GHz grade
-----------------

The same table for the grade ``ddc_slice_1200`` at 833 ps, on the layout of
release 1.3 (run R38), from ``make LEVEL=ddc_slice_1200 latency-check``
(flow extraction at SS, function mode, 27 ps of setup uncertainty and the 5%
derates). The check fails if an arithmetic stage of the coverage path uses
less than 70% of the 833 ps period. The latencies are those of the 1.1 GHz
grade in cycles.

====  =====================================  ========  =====  ========  ========  =====
Edge  Coverage path stage                    Used ps   Share  Captured  Used ps   Share
====  =====================================  ========  =====  ========  ========  =====
1     input register                         706.9     85%
2     window registers                       672.3     81%
3     group sums (pre-add)                   796.6     96%
4     Booth rows, three 3:2 levels           805.0     97%
5     seven 3:2 levels                       802.8     96%    1         744.1     89%
6     last level, kernel sum add             804.0     97%    2         579.5     70%
7     gain product in carry-save             786.6     94%    3         800.3     96%
8     add, offset, round, clip               777.3     93%    4         798.2     96%
9     residual, half-plane products          747.4     90%    5         468.8     56%
10    half-plane sums and sign               810.4     97%    6         286.1     34%
11    result register                        470.5     56%    7         470.5     56%
====  =====================================  ========  =====  ========  ========  =====

Every arithmetic stage of the coverage path, edges 3 to 10, uses 90 to 97%
of 833 ps, against 92 to 96% in release 1.2 (run R28). The result register's
stage uses 471 ps, against 647 ps in release 1.2. The aligner's captured
edges 3 and 4 use 800 and 798 ps (802 and 803 ps in release 1.2).

The 7x7 derivative
------------------

The same table for ``ddc_slice_7x7`` at 909 ps, on its signed-off layout
(run R49, ``make LEVEL=ddc_slice_7x7 latency-check``, flow extraction at SS,
function mode, 27 ps of setup uncertainty and the 5% derates). The
derivative keeps the 9x9 pipeline, so the edges and D = 4 are the same. Its
kernel sum has one 3:2 level fewer, taken from edge 5.

====  =====================================  ========  =====  ========  ========  =====
Edge  Coverage path stage                    Used ps   Share  Captured  Used ps   Share
====  =====================================  ========  =====  ========  ========  =====
1     input register                         740.5     81%
2     window registers                       707.1     78%
3     group sums (pre-add)                   873.2     96%
4     Booth rows, three 3:2 levels           878.2     97%
5     six 3:2 levels                         867.0     95%    1         799.5     88%
6     last level, kernel sum add             838.2     92%    2         486.2     53%
7     gain product in carry-save             850.9     94%    3         856.6     94%
8     add, offset, round, clip               852.4     94%    4         883.5     97%
9     residual, half-plane products          838.2     92%    5         558.0     61%
10    half-plane sums and sign               870.6     96%    6         299.6     33%
11    result register                        658.6     72%    7         658.6     72%
====  =====================================  ========  =====  ========  ========  =====

Every arithmetic stage of the coverage path, edges 3 to 10, uses 92 to 97%
of the period. Edge 5 lost a level and still uses 95%, and edge 4's worst
path ends in the classifier's context, not in the renderer. In the same run the check failed on
its bad input, constraints with a slower clock, under which the arithmetic
stages read 38 to 43%.
