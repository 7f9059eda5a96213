set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# GRADE
# Each speed grade sets the compute clock's period in ps: 909 for the 1.1 GHz
# slice and 833 for the 1.2 GHz grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set"
}
set clk_period $::env(CLK_PERIOD_PS)

# CLOCKS
# In shift and capture both clock pins take one 10 ns test clock. Each pin
# has a clock of that waveform with its own uncertainty, and the two are
# related, so the paths between the domains are timed in one period.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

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

# Every port takes 20% of the 10 ns period each way.
set port_delay [expr {0.2 * 10000}]

# COVERAGE, CAPTURED AND RESULT
set clk_inputs [get_ports {cov_* cap_*}]
set clk_outputs [get_ports res_*]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# REGISTER PORT
set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max $port_delay $host_inputs
set_input_delay {*}$reg_outside -min 0 $host_inputs
set_output_delay {*}$reg_outside -max $port_delay $host_outputs
set_output_delay {*}$reg_outside -min 0 $host_outputs

# SCAN
# Chains 0 to 14 run on clk and chain 15 on reg_clk. scan_en is free, so its
# paths to the scan flops and clock gates of both domains are timed with the
# scan budget from clk, as is every chain's from its own clock.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports [concat $clk_scan_in scan_en]]
set clk_scan_outputs [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max $port_delay $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$reg_outside -max $port_delay [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and reg_rst_n are asynchronous and reach only the reset synchronizers,
# the register port's compute reset pair among them, so their paths are
# bounded to one compute period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers release the resets in step with their clocks, so the
# asynchronous assertion needs no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
