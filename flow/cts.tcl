set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
read_db $layout_dir/place.odb
read_timing_libraries {ss ff}
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts

# The platform prices clock wires at 51 ohm/um. The trunks will run on M5,
# which has 19, so the tree is sized for that layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers. Each SRAM clock pin is taken off the clock net
# and hung behind a buffer of its own at the macro edge. The tree then sees
# that buffer as one more register-like sink and balances it with the
# registers.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isClocked]} continue
        lassign [$iterm getAvgXY] found x y
        set name [string map {. _ / _} [$inst getName]]_clock
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_name $name -net_name $name \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
detailed_placement

# TREES
# The skew bound keeps the registers on port paths well inside the band
# around the mean arrival that sign-off allows on ASAP7.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew $cts_max_skew -apply_ndr half {*}$cts_options

# A clock of a few registers can be left with no tree, its port driving the
# registers directly, which sign-off fails. Such a net gets one buffer.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isClocked]} { incr sinks }
        }
        if {$sinks > 0} {
            set name [get_name $clock]_root
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name $name -net_name $name
            puts "[get_name $clock]: port drove $sinks sinks directly, buffered"
        }
    }
}
detailed_placement

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, so the
# SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The SRAM inputs carry 50 ps of library hold at every corner, which the
# repair sees. The margin on top covers the step to routed wires.
repair_timing -setup -setup_margin 10

# Scan shift runs at 10 ns, so only its hold can fail.
if {$shift_hold_repair} {
  # Hold is repaired in both modes at once. The shift mode times scan_en
  # free, the scan inputs and the paths between the domains on related test
  # clocks, which the function mode leaves to case analysis and crossings.
  set_mode func
  read_sdc $flow_sdc
  read_sdc -mode shift $shift_sdc
  define_scene shift_ss -mode shift -liberty $lib_files(ss)
  define_scene shift_ff -mode shift -liberty $lib_files(ff)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 10
} else {
  # The flow of release 1.0.1 frees the enable for the hold repair, so that
  # the scan inputs' hold is repaired with the rest, and leaves the enable's
  # own paths out.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set timing_report $layout_dir/cts_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
source $repo_dir/scripts/clock_report.tcl
report_design_area

write_db $layout_dir/cts.odb
