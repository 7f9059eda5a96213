Register duplication
====================

The plan expected the coefficient registers, the aligner's weight registers
and the stage valid enables to reach hundreds of sinks, and allowed each to be
duplicated in the RTL where placed timing showed the need.

No register is duplicated in the 9x9 design. On the placed database of the
signed-off run R17 (``make fanout-report`` at SS with the constraints'
derates, loads counted through buffers and inverters; run R13 gave the same
figures), the three groups reach far fewer sinks than
the plan feared and keep positive slack:

======================================  =========  =========  =============
Group                                   Registers  Most       Worst placed
                                                   loads      slack (ps)
======================================  =========  =========  =============
coefficients (``u_kernel_bank``)        360        35         +80.0
alignment weights (``u_aligner``)       20         42         +70.6
valid bits (``*valid*`` registers)      25         23         +187.9
======================================  =========  =========  =============

The whole placed design met the clock with +51.1 ps, so duplication would buy
nothing. Three things keep these fanouts down:

* Each coefficient bit feeds the Booth decoders of at most two digits of its
  own product, and the decoded selects are what fan out across the row. The
  15 coefficients of a channel are separate registers, so the 9x9 kernel adds
  registers rather than loads.
* The aligner builds each blend from multiplexer rows selected by the fraction
  bits, so a weight bit selects only a few rows of ten-bit multiplexers.
* The stage valid bits drive clock gates, not the registers of their stage,
  so each reaches a handful of gate enables.

Every register whose output reaches 64 loads or more on the same database:

==========================================  =====  ==========
Register                                    Loads  Slack (ps)
==========================================  =====  ==========
``u_reset_synchronizer.u_third``            152    255.4
``u_register_file.gain_t[11]``              85     292.5
``u_register_file.gain_r[11]``              84     142.1
``u_classifier.residual_r_s9[10]``          80     208.7
``u_classifier.residual_t_s9[10]``          79     184.0
==========================================  =====  ==========

The synchronous compute reset, driven by the synchronizer's retiming flop, is
the widest net, and it is a static signal after release. The top gain bits
select the last Booth row of the gain product across its whole width, and the
residual sign bits feed the sign extension of the half-plane products.
Slack before duplication is the placed slack; there is no after.

The 1.2 GHz grade
-----------------

The grade was read the same way on its own placed database (the layout of
release 1.3, run R38, ``make LEVEL=ddc_slice_1200 fanout-report``), where
the whole design placed at +18.0 ps against 833 ps. Its RTL gives 72 window
taps a clock gate each, whose enable takes the coverage valid bit, so that
bit now reaches 81 loads, but every group keeps positive slack, and the
grade duplicates no register:

======================================  =========  =========  =============
Group                                   Registers  Most       Worst placed
                                                   loads      slack (ps)
======================================  =========  =========  =============
coefficients (``u_kernel_bank``)        360        35         +29.1
alignment weights (``u_aligner``)       20         44         +58.7
valid bits (``*valid*`` registers)      25         81         +148.4
======================================  =========  =========  =============

The coefficients keep 11 ps more than the design's worst placed path, so a
copy would not move the design's slack. Every register with 64 loads or
more:

==============================================  =====  ==========
Register                                        Loads  Slack (ps)
==============================================  =====  ==========
``u_reset_synchronizer.u_third``                171    232.0
``u_register_file.gain_t[11]``                  85     104.5
``u_register_file.gain_r[11]``                  84     78.5
``u_stream_control.coverage_valid_s1``          81     191.4
``u_classifier.residual_r_s9[10]``              78     75.8
``u_classifier.residual_t_s9[10]``              78     108.4
==============================================  =====  ==========

Release 1.2's layout (run R28) placed at +17.7 ps with the same groups at
+28.2 (coefficients), +61.1 (weights) and +171.3 ps (valid bits, 23 loads at
most).

The 7x7 derivative
------------------

The derivative was read the same way on its placed database (run R46,
``make LEVEL=ddc_slice_7x7 fanout-report``), where the whole design placed at
+25.0 ps against 909 ps. Its kernel bank has 240 coefficient registers
instead of 360, each still feeding the Booth decoders of its own product, and
no register is duplicated:

======================================  =========  =========  =============
Group                                   Registers  Most       Worst placed
                                                   loads      slack (ps)
======================================  =========  =========  =============
coefficients (``u_kernel_bank``)        240        35         +71.8
alignment weights (``u_aligner``)       20         44         +31.8
valid bits (``*valid*`` registers)      25         22         +263.0
======================================  =========  =========  =============

The weights are the closest group, 6.8 ps above the design's worst placed
path, and their worst path is the aligner's vertical interpolation, which
is logic depth rather than load. Every register with 64 loads or more:

==============================================  =====  ==========
Register                                        Loads  Slack (ps)
==============================================  =====  ==========
``u_reset_synchronizer.u_third``                171    154.6
``u_register_file.gain_r[11]``                  82     106.8
``u_register_file.gain_t[11]``                  81     192.9
``u_classifier.residual_t_s9[10]``              80     89.0
``u_classifier.residual_r_s9[10]``              78     80.6
==============================================  =====  ==========
