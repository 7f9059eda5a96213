R15: findings K1 and K2 on the 7x7 design
=========================================

Before the 9x9 change, the two high findings of its review were run on the
7x7 design (commit 44e755d, RTL of 72e5d31) with a directed bench built on that
design's own testbench packages, in Verilator, seed 1. The bench is not kept:
it drove the old stream format and register map, and its checks now live in
the 9x9 bench runs ``spoiled_end`` and ``table_busy``.

K2: a table write at the edge of ``cov_sof``
--------------------------------------------

The FOCUS row of the kernel bank held a kernel whose reflected centre
coefficient is -560, and a TABLE write replaced it with +560 (flat coverage of
512, gain 1024, reflected offset 1023, so REF_R reads 511 with the old row and
1023 with the new one). The write was steered so that it reached the macro at
edge S+d, where S is the edge that samples ``cov_sof``:

======  ============================  ==============  ================
d       Outcome                       TABLE_REFUSED   Frame rendered
                                                      with
======  ============================  ==============  ================
-3..-1  performed                     0               new row
0       performed                     0               new row
+1      performed                     0               new row
+2, +3  refused                       1               old row
======  ============================  ==============  ================

The 7x7 register file decided an access one edge before the macro write, from
FRAME_OPEN as it stood before that edge, so writes at S and S+1 went through.
The frame still used the row it loaded, because the load reads at S+3, so
nothing was corrupted. Under the one busy interval of the 9x9 specification
both are refusals: the case fails on the 7x7 design. Writes in coverage line 2
and in the cycles around ``cap_eof`` (up to ten edges after ``cov_eof``) were
refused, as both specifications ask.

K1: errors in the last line before a frame at the minimum gap
-------------------------------------------------------------

Two frames of three rows ran back to back, with the captured pause at the old
minimum of five lines:

=====================================  =======================  ==============
Case                                   Frame 1 words after the  Frame 2 words
                                       error leaving valid      valid
=====================================  =======================  ==============
none                                   (last word valid)        1,536 of 1,536
``cap_valid`` dropped at (2, 509)      none                     1,536 of 1,536
``cap_valid`` dropped at (2, 511)      none                     1,536 of 1,536
coverage pixel lost at j = 300         none                     1,536 of 1,536
coverage pixel lost at j = 515         none                     1,536 of 1,536
=====================================  =======================  ==============

The last word of a 7x7 frame left in cycle 527 of its line slot, one cycle
before the next ``cov_sof``, so nothing of the old frame is in flight when the
next one starts. K1 cannot arise on the 7x7 design and did not.

Not run: the simulator of the project's flow, gate-level runs, other seeds,
table reads and the boundary table at the frame edges.
