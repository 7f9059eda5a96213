set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# ABSTRACT
# Each corner's timing view is written in a session of its own, started from
# here. With both corners loaded, the fast view takes the slow clock-to-output
# and hides hold misses at the next level up.
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $layout_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $layout_dir/$design_top.lef

    foreach corner {ss ff} {
        set ::env(VIEW_CORNER) $corner
        exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
    }
    exit
}

# DESIGN
set corner $::env(VIEW_CORNER)
read_db $layout_dir/final.odb
read_timing_libraries $corner

# CONSTRAINTS
# The model would count the clock port's driving cell into every arc, which
# makes hold look better at the next level than flat timing does, so the SDC is
# read without its set_driving_cell lines.
set channel [open $flow_sdc]
set text [string map [list \\\n " "] [read $channel]]
close $channel
set view_sdc $layout_dir/views_$corner.sdc
set channel [open $view_sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $layout_dir/final.spef

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $layout_dir/${design_top}_$corner.lib
