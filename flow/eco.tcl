set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
read_db $layout_dir/route.odb
read_timing_libraries {ss ff}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook eco

# EXTRACTED TIMING
# Each corner reads the SPEF on its own, as in sign-off.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

read_extracted $layout_dir/eco_before.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed slack before the ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && !$eco_repair_design} {
    puts "ECO: no repair needed"
    write_db $layout_dir/eco.odb
    exit
}

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
global_route -start_incremental
if {$eco_repair_design} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$repair_design_options
    set_case_analysis 0 [get_ports scan_en]
}
if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
check_placement

# TOUCHED NETS
# A net whose cells were added, resized or moved loses its wires, and the
# router routes it again. Every other wire stays as it was.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "ECO: $added cells added, [dict size $touched] nets rerouted"

set congestion_report $layout_dir/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $layout_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "router violations after the ECO: $violations"
if {$violations > 0} {
    write_db $layout_dir/eco_failed.odb
    error "the ECO left $violations routing violations, listed in $drc_report"
}

read_extracted $layout_dir/eco_after.spef
puts [format "routed slack after the ECO: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $layout_dir/eco.odb
