Register duplication
====================

The plan expected the coefficient registers, the aligner's weight registers
and the stage valid enables to reach hundreds of sinks, and allowed each to be
duplicated in the RTL, with ``keep``, where placed timing showed the need.

No register has been duplicated. Placed timing met the clock at every run (run
records R2, R4, R5 and R8), and the registers with the most loads kept
positive slack at placement. Three things kept their fanout down:

* The stage valid enables drive clock gates, not the registers of their stage,
  so each reaches a handful of gate enables.
* The aligner builds each blend from multiplexer rows selected by the fraction
  bits, so a weight bit selects only a few rows of ten-bit multiplexers.
* Each coefficient bit feeds the decoders of at most two Booth digits of its
  own product, and the decoded selects are what fan out across the row.

The table lists every register whose output reaches 64 loads or more through
buffers and inverters, on the placed database of run R8 at SS with the
constraints' derates (``make fanout-report``, which writes
``high_fanout.rpt``). Slack before duplication is the placed slack; there is
no after.

==========================================  =====  ==========
Register                                    Loads  Slack (ps)
==========================================  =====  ==========
``u_reset_synchronizer.u_third``            154    170.8
``u_register_file.gain_t[0]``               81     104.3
``u_classifier.residual_t_s8[10]``          80     101.9
``u_classifier.residual_r_s8[10]``          78     74.0
``u_register_file.gain_r[11]``              67     141.9
``u_register_file.gain_t[11]``              65     25.9
==========================================  =====  ==========

The synchronous compute reset, driven by the synchronizer's retiming flop, is
the widest net, and it is a static signal after release. The residual sign
bits feed the sign extension of the half-plane products.
