R12: first synthesis of the 9x9 design
======================================

``make synth`` on the RTL of commit 501e91e, the first at ``KERNEL_SIZE`` 9.
Synthesis ran flat at 909 ps with the SS libraries and the function-mode
constraints, as in R1.

Result
------

=============================  ==============  ==============
Figure                         7x7             9x9 (R12)
=============================  ==============  ==============
Cells                          25,599          31,640
Registers                      4,893           6,475
Cell area (um2)                3,835           4,797
Macros                         4               6
SLVT share                     4.9%            3.8%
Estimated slack                0 ps            +1 ps
=============================  ==============  ==============

The 7x7 column is the same synthesis run again on commit 44e755d (R9 counted
25,595 cells on it).

Synthesis's own layout estimate puts the worst path from a coefficient
register into the first carry-save cut of the reflected kernel sum (edge 4).

Cells by unit
-------------

Flat synthesis names only registers by their unit, so the units were counted
in a second synthesis of the same RTL with the hierarchy kept. Its total is
4% above the flat one, because no logic is shared across the module
boundaries. The 7x7 column is the same count on commit 44e755d.

=======================  ======  ======  =================================================
Unit                     7x7     9x9     Why it changed
=======================  ======  ======  =================================================
reference renderer       9,326   13,992  15 groups and 30 products, one more 3:2 level and
                                         a second carry-save cut of 886 bits at edge 4
classifier               6,523   6,738   longer context line for L_cov 11
alignment tracker        3,630   3,660
coverage window          1,943   3,111   810 window flops, eight lines over two macros, 640
                                         flops for columns 508 to 515
register file            1,761   2,043   read data of three table macros
aligner                  1,520   1,532
kernel bank              502     745     360 coefficient flops, two macro interfaces
stream control           425     444
result packer            345     345
register port            293     293
top                      26      28
total                    26,294  32,931
=======================  ======  ======  =================================================

Size
----

The 7x7 design placed 1.14 cells for each synthesized cell (R9: 29,167 placed
from 25,595), which puts the 9x9 design near 36,000 placed cells, still well
short of the 50,000 in the statement of work. 9 is the largest kernel extent
that the statement of work accepts, and nothing is padded. The specification's
size section gives the corrected planned size and its derivation once the
first layout is placed.

Not checked here: the hierarchical count is only for the table; every later
figure is from the flat netlist.
