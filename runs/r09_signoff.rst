R8 to R11: layout and sign-off after the second review
======================================================

R8 built commit 517e047 (RTL of commit 72e5d31) from a clean clone with
``make final views picture`` in three minutes. Placement met the clock, global
routing had no overflow, the router left no violation, and the new ECO stage
found nothing to repair:

::

   routed slack before the ECO: setup 26.2 ps, hold 7.7 ps
   ECO: no repair needed

The sign-off command ran on that layout without the testbench's checks, since
the testbench for the new stream was not in yet. 19 checks passed; ``power``
and ``ir`` failed because their workload run used the old testbench, which
reads the captured apron as a pairing error. The own checks all passed.

R9 was ``make signoff`` on a clean clone of commit 6e6a7fe, which adds the
testbench: 20 minutes in all, 17 of them in the sign-off command.

::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 22705 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 2240, recorded as 2216 (within 0.02)
   SIGNOFF FAIL ddc_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The failure is the record of run R5, which held the figures of the design
before the second review. The new line check and the apron counters add 24
endpoints under the crossing and reset exceptions, 1.1% more, outside the
check's tolerance. R10 ran the command once more with ``--record`` on the same
layout and renewed ``runs/signoff.csv``.

=============================  ==============  ==============
Figure                         R5              R9
=============================  ==============  ==============
Setup slack, func, SS          +39.0 ps        +33.4 ps
Hold slack, FF                 +7.8 ps         +7.7 ps
Setup slack, shift, SS         +160.9 ps       +140.4 ps
Synthesized cells              25,498          25,595
Placed cells                   28,970          29,167
Utilization                    53.0%           53.2%
SLVT share                     5.1%            6.3%
Power (workload, TT)           25.3 mW         25.2 mW
Static IR drop, VSS            2.44%           2.43% (17.0 mV)
Router violations, DRC         0, 0            0, 0
Mutants caught                 30/30, 20/20    30/30, 20/20
Coverage, lines and branches   100%, 99%       100%, 100%
Gate-level runs                18              22
=============================  ==============  ==============

The worst setup path is still the aligner's horizontal blend from a weight
register (``u_aligner.weight_x_r[0]`` to ``horizontal_up_r_s6[13]``), and the
worst hold path the register-port address input at FF. The routed stage table
puts the arithmetic stages of the coverage path at 91 to 97% of the period.

The own checks passed on R9 and each failed on its bad input: SLVT 6.3%,
utilization 53.2%, all 16 chains shifted, 466 samples with no unknown
``res_valid`` or ``reg_ack``, the reset assertion reaching only the 8
synchronizer inputs (1,246 other register inputs on the netlist without the
retiming flop), and the stage table.

R11 repeated ``make signoff`` on a clean clone of commit 2158dfa, which holds
the renewed record: 19 minutes, the same figures, and every own check passed
and failed on its bad input.

::

   SIGNOFF PASS ddc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
