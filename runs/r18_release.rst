R18: release run
================

``make signoff`` on a clean checkout of commit 42f5283, which adds to R17's
commit the hand-off set in one folder, the view check among the own checks,
the port timing report and the integration notes. The RTL (501e91e) and every
layout script are R17's, so the layout is too.

::

    SIGNOFF PASS ddc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SLVT share 6.3% (limit 35.0%)
    utilization 53.7% (target 54%, band 50% to 58%)
    scan shift: 16 passed, 0 failed
    reset X check: 466 samples, 0 with res_valid or reg_ack unknown
    PASS: the reset assertion reaches only the reset synchronizers
    latency table: every arithmetic stage of the coverage path uses 70% of the period or more
    views agree: 231 ports, each once in LEF, ddc_slice_ss.lib, ddc_slice_ff.lib, netlist, pin order, with one direction, all on the south edge in the same west-to-east order
    every own check failed on its bad input

The sign-off figures and the stage table equal R17's to the last digit
(setup +36.6 ps at SS, shift +159.5 ps, hold +7.2 ps at FF, 36,712 placed
cells, 53.7%, 34.6 mW, drop 1.84% on VDD and 1.69% on VSS). ``make views``
wrote the hand-off set, and each mode's SDC read back alone with the same
slacks as the project's constraints (2,590 endpoints in function mode, 2,379
in shift). ``make port-timing-report`` then gave the table of the integration
notes (section Timing models against flat timing): the models' input arcs
within 0.8 ps of flat timing, and their clock-to-output arcs about 5%
optimistic because they carry no derate.

The whole run took 28 minutes on 15 cores with 8 sign-off jobs.

Not run: ``signoff run --release``, which asks that nothing be open, while the
size row stays in ``signoff/pending``.
