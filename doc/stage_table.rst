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
run R28, from ``make LEVEL=ddc_slice_1200 latency-check`` (flow extraction at
SS, function mode, 27 ps of setup uncertainty and the 5% derates). The check
fails if an arithmetic stage of the coverage path uses less than 70% of the
833 ps period. The latencies are those of the 1.1 GHz grade in cycles.

====  =====================================  ========  =====  ========  ========  =====
Edge  Coverage path stage                    Used ps   Share  Captured  Used ps   Share
====  =====================================  ========  =====  ========  ========  =====
1     input register                         758.3     91%
2     window registers                       684.6     82%
3     group sums (pre-add)                   797.9     96%
4     Booth rows, three 3:2 levels           795.1     95%
5     seven 3:2 levels                       802.4     96%    1         731.2     88%
6     last level, kernel sum add             802.4     96%    2         630.6     76%
7     gain product in carry-save             794.3     95%    3         801.7     96%
8     add, offset, round, clip               775.1     93%    4         803.2     96%
9     residual, half-plane products          766.7     92%    5         471.2     57%
10    half-plane sums and sign               799.6     96%    6         282.9     34%
11    result register                        646.5     78%    7         646.5     78%
====  =====================================  ========  =====  ========  ========  =====

Every arithmetic stage of the coverage path, edges 3 to 10, uses 92 to 96% of
833 ps, against 92 to 98% of 909 ps in release 1.1, so each stage is 49 to
89 ps faster in absolute terms. The aligner's captured edges 3 and 4, which
were 884 and 890 ps at 909, are now 802 and 803 ps.
