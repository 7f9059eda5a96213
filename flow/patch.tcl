set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
# The start is the routed and filled database of the base layers. Cells,
# places and fill stay as they are, so the patch changes wires and vias only.
set base_layout_dir [file normalize [setting BASE_LAYOUT_DIR $repo_dir/build/base/layout]]
set patch_tcl [file normalize [setting PATCH_TCL $layout_dir/patch/eco.tcl]]
read_db $base_layout_dir/final.odb

# The patch moves no flip-flop and no pin, so the base's scan chains and pin
# order stand for the patched layout.
foreach name {scan_chains.txt pin_order.txt} {
    file copy -force $base_layout_dir/$name $layout_dir/$name
}
read_timing_libraries {ss ff}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook patch

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CONNECTIONS
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name already exists"
    }
    odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco_connect: no instance $inst_name or no net $net_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_connect: $inst_name has no pin $pin_name"
    }
    # The spares and their tie nets are marked do-not-touch against the
    # optimizer; the mark is lifted for the change and set again.
    set old_net [$iterm getNet]
    set held {}
    foreach object [list $inst $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

source $patch_tcl

# REROUTE
# Every net that gained or lost a pin loses its wires and is routed again.
# The other wires stay, though the router may still move some of them to
# clear a violation.
set rerouted 0
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "patch: [llength $eco_touched_nets] nets to route again"

set congestion_report $layout_dir/patch_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $layout_dir/patch_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "router violations after the patch: $violations"
if {$violations > 0} {
    write_db $layout_dir/patch_failed.odb
    error "the patch left $violations routing violations, listed in $drc_report"
}

# BASE LAYERS
# A metal-only patch leaves every cell where it was.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        puts "changed cell: $name"
        incr moved
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "the patch changed $moved cells or the cell count"
}

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/patch.spef
foreach corner {ss ff} {
    read_spef -corner $corner $layout_dir/patch.spef
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "patched slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    write_db $layout_dir/patch_failed.odb
    error "the patched layout misses timing"
}
set timing_report $layout_dir/patch_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -through [get_nets eco_*] -group_path_count 5 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -scenes ff -through [get_nets eco_*] -group_path_count 5 -fields {slew cap fanout} >> $timing_report

# The spare cells are weak, so their slopes are held to sign-off's limit of
# 320 ps here, where Liberty alone allows more.
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set slew_violations [sta::max_slew_violation_count]
puts "slew violations: $slew_violations"
if {$slew_violations > 0} {
    report_check_types -max_slew -violators
    write_db $layout_dir/patch_failed.odb
    error "the patch left $slew_violations pins over the slew limit"
}

write_db $layout_dir/eco.odb
