R2: first placement on the designed floorplan
=============================================

The R1 netlist was placed on the 192.24 x 96.12 um outline with scan flops
swapped in after the floorplan and sixteen chains stitched by location after
global placement.

* Worst setup slack +16.6 ps at SS, TNS 0, with the 5% derates.
* Utilization 52.3% (4,125 um2 of cells and taps, 5,219 um2 of macros, core
  17,860 um2).
* A trial global route left 5 gcell edges over their adjusted capacity, all
  with free tracks.

The 20 worst endpoints were all within 24 ps of each other:

::

   u_classifier.u_boundary_table.u_macro/rd_out[74] -> u_classifier.product_b_s8[2][18]   16.60
   u_classifier.product_a_s8[1][2]                   -> u_classifier.defect_s9              20.40
   u_kernel_bank.coefficients[133] -> u_reference_renderer.g_kernel[1].u_kernel_sum.reduced_bits[19]  23.63

Placed timing met the clock with no register duplicated, so the RTL was not
changed for timing at this point. The boundary table's read data feeding the
edge-8 products directly is the tightest path.
