set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
read_db $layout_dir/eco.odb
read_timing_libraries {ss ff}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
run_hook final

# FILL
# The placer fills a gap only with cells of its neighbours' threshold
# flavour, so the fill list is taken in every flavour in use.
set fill_masters {}
foreach cell $fill_cells {
    foreach vt $vt_tags { lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement

# Fill went in after routing, so the router's checker runs once more.
set drc_report $layout_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations [detailed_route_num_drvs]
puts "router violations after fill: $violations"
if {$violations > 0} {
    error "fill left $violations violations, listed in $drc_report"
}

# DATABASE, DEF AND NETLIST
# Extraction drops the router's patches, so these are written first.
set block [ord::get_db_block]
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical_masters [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_masters] $layout_dir/final.v

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
# The fakerams have no layout in the platform and stay empty cells.
set merge [list $python $repo_dir/scripts/merge_gds.py --def $layout_dir/final.def \
    --lyt $platform_dir/KLayout/asap7.lyt --top $design_top \
    --allow-empty [join $macro_masters |] --output $layout_dir/final.gds]
foreach lef $lef_files { lappend merge --lef $lef }
foreach gds $gds_files { lappend merge --gds $gds }
puts [exec {*}$merge 2>@1]

# TIMING
# The kit has one set of extraction rules. The SPEF is read for each corner on
# its own, since a single read leaves fast-corner hold a few ps off sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $layout_dir/final.spef
}

set timing_report $layout_dir/final_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $repo_dir/scripts/clock_report.tcl
