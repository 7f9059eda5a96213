# Arrival at the slow corner of every base net that the patch may tap.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $::env(TAPS_ODB)
read_timing_libraries ss
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
read_spef $::env(TAPS_SPEF)

set input [open $::env(TAPS_NETS)]
set output [open $::env(TAPS_OUT) w]
foreach name [split [string trim [read $input]] \n] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "no net $name"
    }
    set arrival ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set arrival [get_property $pin arrival_max]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        set arrival [get_property $port arrival_max]
    }
    if {$arrival eq ""} {
        error "no arrival on net $name"
    }
    puts $output "$name $arrival"
}
close $input
close $output
