R3: first pass to a routed layout
=================================

The R2 placement went on through the clock tree, routing and the final stage
with the flow's defaults for this design.

* Clock tree: 223 buffers on ``clk`` (187 at the leaves) and 4 on
  ``reg_clk``. Hold repair at FF inserted 72 buffers after the tree and 1,060
  in all by the end of the stage.
* Global routing started with 1,404 tracks of overflow on 1,123 gcell edges
  and ended at 0 after six rounds; total wire length 252,883 um.
* Detailed routing ended with 0 violations.
* Final timing, on the tool's own extraction: setup +13.2 ps at SS, hold
  +9.4 ps at FF, TNS 0 at both.

The SRAM clock pins were within 7.5 ps of the register tree's mean arrival.
This run was not signed off: its RTL was still failing the testbench.
