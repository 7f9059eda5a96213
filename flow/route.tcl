set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
read_db $layout_dir/cts.odb
read_timing_libraries {ss ff}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# LAYER ADJUSTMENTS
# Over the SRAMs M6 is the only horizontal layer left to signals, and nets
# that cross a macro crowd it there. Its wide tracks route in full, so it gets
# no reserve.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box layer adjustment} $route_region_adjustments {
  set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
}

# OVERFLOW
# The router accepts overflow on edges that still have free tracks. The run
# stops on any overflow instead, counted from the congestion report.
proc check_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
        }
        close $channel
    }
    puts "global route overflow: $overflow tracks"
    if {$overflow > 0} {
        error "global routing left an overflow of $overflow tracks, listed in $report"
    }
}

# GLOBAL ROUTE
set congestion_report $layout_dir/route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
check_overflow $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_overflow $congestion_report

estimate_parasitics -global_routing
set timing_report $layout_dir/route_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 5 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 5 >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
# The kit's LEF states no antenna rules, so on ASAP7 this finds nothing.
if {[check_antennas] > 0} {
    repair_antennas
    check_antennas
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $layout_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
    write_db $layout_dir/route_failed.odb
    error "detailed routing left $violations violations, listed in $drc_report"
}

write_db $layout_dir/route.odb
