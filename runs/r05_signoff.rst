R5: full sign-off passes
========================

Commit e6bf9a9 (RTL of commit c7376fb) was built from a clean clone with
``make final views picture`` and the sign-off command ran in full with
``--record``, which wrote ``runs/signoff.csv``: 17 minutes on 8 cores. Against
R4 it adds the bench's module-level input copy, the sharper mutant cases and
buffers on every switching port.

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 8 points of power.sources
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 40 of the die's 200 windows; --seed draws others
         note: 23593 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 111 of 15413 compare points rest on 20000 random cycles
   SIGNOFF PASS ddc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no copy of the specification's lock beside it, so lock was not
applicable there; in the project's own checkout ``signoff lock`` passes.

=============================  ==============  ==============
Figure                         R4              R5
=============================  ==============  ==============
Setup slack, func, SS          +29.3 ps        +39.0 ps
Hold slack, FF                 +9.6 ps         +7.8 ps
Setup slack, shift, SS         n/a             +160.9 ps
Placed cells                   n/a             28,970
Utilization                    n/a             53.0%
Power (workload, TT)           not run         25.3 mW (macros 17.5)
Static IR drop                 not run         2.44% (17.1 mV)
Clock skew at the registers    n/a             17.5 ps
Router violations, DRC         0, 0            0, 0
gatesim                        2 of 18         18 of 18
=============================  ==============  ==============

The routed stage table of both latency paths (``make latency-check`` on this
layout, the layout tool's own extraction at SS) follows. Used is the period
minus the slack, so it includes setup time and uncertainty.

====  =====================================  ========  =====  ===========  ========  =====
Edge  Coverage path, worst endpoint          Used ps   Share  Captured     Used ps   Share
====  =====================================  ========  =====  ===========  ========  =====
1     input register                         785       86%    1            826       91%
2     window registers                       724       80%    2            622       68%
3     group sums (pre-add)                   869       96%    3            871       96%
4     Booth rows and upper compression       878       97%    4            872       96%
5     carry-propagate add                    868       96%    5            559       61%
6     gain product in carry-save             830       91%    6            325       36%
7     gain add, offset, round, clip          836       92%    7            556       61%
8     residual and half-plane products       814       89%
9     half-plane sums and sign               867       95%
10    result register                        556       61%
====  =====================================  ========  =====  ===========  ========  =====

Every arithmetic stage of the coverage path (edges 3 to 9) uses 89% of the
period or more. The captured path's edges 5 to 7 are shared with the coverage
path's 8 to 10 and carry only the residual and the packing, so they are short.

Not checked in this run: shift-mode setup is timed at 10 ns only, as the
specification states, and the SRAM figures rest on typical-only views.

Repeat from a clean checkout (R6)
---------------------------------

``make signoff`` on a clean clone of commit 20b0ae9, which differs from R5's
only in documents and the Makefile's checks, rebuilt everything from the RTL
to GDS in 19 minutes with the sign-off run included. It gave SIGNOFF PASS with
28 checks passed, record among them (every figure within 2% of
``signoff.csv``), and the same setup, hold, area and power figures to the
last digit. The own checks that the target runs after it passed as in R5.
