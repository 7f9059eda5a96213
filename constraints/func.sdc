set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# GRADE
# Each speed grade sets the compute clock's period in ps: 909 for the 1.1 GHz
# slice and 833 for the 1.2 GHz grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set"
}
set clk_period $::env(CLK_PERIOD_PS)

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Function runs with the scan chains closed.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their
# delays carry twice the margin of the standard cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port delays count from the mean clock arrival at the registers once the
# tree is built, so they are set after the clocks, loads and derates.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# COVERAGE AND CAPTURED STREAMS
# The image bus takes 40% of the period on coverage pixels, 45% on captured
# pixels and 50% on results, each rounded up to the next ps.
set coverage_delay [expr {int(ceil(0.40 * $clk_period))}]
set captured_delay [expr {int(ceil(0.45 * $clk_period))}]
set result_delay [expr {int(ceil(0.50 * $clk_period))}]
set_input_delay {*}$clk_outside -max $coverage_delay [get_ports cov_*]
set_input_delay {*}$clk_outside -min 0 [get_ports cov_*]
set_input_delay {*}$clk_outside -max $captured_delay [get_ports cap_*]
set_input_delay {*}$clk_outside -min 0 [get_ports cap_*]

# RESULT
set_output_delay {*}$clk_outside -max $result_delay [get_ports res_*]
set_output_delay {*}$clk_outside -min 0 [get_ports res_*]

# REGISTER PORT
set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4000 $host_inputs
set_input_delay {*}$reg_outside -min 0 $host_inputs
set_output_delay {*}$reg_outside -max 4000 $host_outputs
set_output_delay {*}$reg_outside -min 0 $host_outputs

# SCAN
# Chains 0 to 14 run on clk and chain 15 on reg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_delay [expr {0.2 * $clk_period}]
set reg_scan_delay [expr {0.2 * 10000}]
set_input_delay {*}$clk_outside -max $clk_scan_delay [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max $clk_scan_delay [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$reg_outside -max $reg_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $reg_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# scan_en reaches both domains, so it has a delay against each clock. Both
# are added, so that reading the file again after the tree replaces neither.
set_input_delay {*}$clk_outside -max $clk_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -max $reg_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# rst_n and reg_rst_n are asynchronous and reach only the reset synchronizers,
# the register port's compute reset pair among them, so their paths are
# bounded to one compute period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers release the resets in step with their clocks, so the
# asynchronous assertion needs no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# clk and reg_clk are asynchronous. Every crossing ends on a two-flop
# synchronizer or on data held while a synchronized request is asserted, so
# only the wire delay is bounded, to one compute period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound into clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
