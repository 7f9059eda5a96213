source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count [expr {min($threads, 4)}]

set corner [setting PORT_TIMING_CORNER ss]
set out_file [file normalize [setting PORT_TIMING_OUT $layout_dir/port_timing_$corner.txt]]

# DESIGN AT ONE CORNER
read_db $layout_dir/final.odb
read_timing_libraries $corner
read_spef $layout_dir/final.spef
set ::clock_tree_built 1
read_sdc $flow_sdc

# The timing models carry scan_en's arcs, so it is timed free here too.
unset_case_analysis [get_ports scan_en]
eval $scan_enable_exceptions

# INTERFACES
# Scan chains 0 to 14 shift on clk and chain 15 on reg_clk. The resets end on
# recovery checks, whose paths stand in the asynchronous group. rst_n also
# reaches the register port's compute reset flops in the reg_clk domain.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set interfaces [list \
    coverage clk     clk          input  {cov_*} \
    captured clk     clk          input  {cap_*} \
    result   clk     clk          output {res_*} \
    register reg_clk reg_clk      input  {reg_req reg_write reg_addr* reg_wdata*} \
    register reg_clk reg_clk      output {reg_ack reg_rdata*} \
    scan     clk     clk          input  $clk_scan_in \
    scan     clk     clk          output $clk_scan_out \
    scan     reg_clk reg_clk      input  {scan_in[15]} \
    scan     reg_clk reg_clk      output {scan_out[15]} \
    scan     clk     clk          input  {scan_en} \
    scan     reg_clk reg_clk      input  {scan_en} \
    reset    clk     asynchronous input  {rst_n} \
    reset    reg_clk asynchronous input  {rst_n} \
    reset    reg_clk asynchronous input  {reg_rst_n}]

# CLOCK PORT ARRIVALS
# A model's arcs count from its clock pin, so the driving cell's delay at the
# clock port is taken off each flat figure. Setup captures on the early
# arrival and hold on the late one.
foreach clock {clk reg_clk} {
    foreach {side arrival} {max early min late} {
        set end [lindex [find_timing_paths -path_delay $side -path_group $clock] 0]
        set start [[$end target_clk_path] start_path]
        dict set clock_port $clock $arrival [expr {[$start arrival] * 1e12}]
    }
    dict set clock_slew $clock early [get_property [get_ports $clock] slew_min_rise]
    dict set clock_slew $clock late [get_property [get_ports $clock] slew_max_rise]
}

# PORT ARCS
# Input arcs are measured as a timing model defines them: data delay from the
# port against clock latency from the clock port, with the register's check
# and the reconvergence credit, and without the uncertainty, which the next
# level sets. The resets count the same way, with the recovery check under
# their path delay. Output arcs are the arrival at the port after the clock
# port.
set channel [open $out_file w]
puts $channel "# interface port clock arc edge flat_ps clock_slew_ps data_slew_ps load_ff"
foreach {interface clock group direction patterns} $interfaces {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set checks {setup max early from hold min late from}
            } else {
                set checks {output_max max late to output_min min early to}
            }
            foreach {arc side arrival way} $checks {
                set flat -
                foreach end [find_timing_paths -${edge}_$way $port -path_delay $side -path_group $group] {
                    if {![$end is_check] && ![$end is_output_delay] && !($interface eq "reset" && [$end is_path_delay])} continue
                    set data [expr {[$end data_arrival_time] * 1e12}]
                    if {$direction eq "input"} {
                        set data [expr {$data - [[lindex [$end points] 0] arrival] * 1e12}]
                        set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12 - [dict get $clock_port $clock $arrival]}]
                        set check [expr {([$end margin] - [$end crpr]) * 1e12}]
                        set value [expr {$arc eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
                    } else {
                        set value [expr {$data - [dict get $clock_port $clock $arrival]}]
                    }
                    set flat [format %.2f $value]
                }
                if {$direction eq "input"} {
                    set data_slew [format %.2f [get_property $port slew_${side}_$edge]]
                    set load -
                } else {
                    set data_slew -
                    set load [format %.3f [expr {[sta::port_ext_pin_cap $port $side] * 1e15}]]
                }
                puts $channel [format "%s %s %s %s %s %s %.2f %s %s" $interface $name $clock $arc $edge $flat \
                    [dict get $clock_slew $clock $arrival] $data_slew $load]
            }
        }
    }
}
close $channel
puts "port arcs at $corner written to $out_file"
