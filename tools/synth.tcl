lassign $argv out_dir file_list sdc_file top
# A level with a module of its own names it last.
if {$top eq ""} {
    set top ddc_slice
}

# LIBRARIES
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
# The SRAM views are in ns and pF, so they come after a cell library sets
# the units to ps and fF.
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

# Every flop must have a scan twin for the swap after the floorplan, so the
# Q-output flops (DFFHQx4, DFFLQx4) are barred, and scan flops come only from
# that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

set_thread_count 4

# SOURCES
set sources {}
set include_dirs {}
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> dirs]} {
        foreach dir [split [string trimright $dirs +] +] {
            lappend include_dirs $dir
        }
    } else {
        lappend sources $line
    }
}
close $channel

set read_options [list -top $top]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$sources

# REGISTERS
# Signoff's RTL check pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
set report $out_dir/$top.synth.rpt
report_results > $report

set cells [get_cells *]
set slvt 0
set macros 0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[get_property $cell is_macro]} {
        incr macros
    }
}
set total [llength $cells]
set channel [open $report a]
puts $channel ""
puts $channel "cells      $total"
puts $channel "macros     $macros"
puts $channel "slvt cells $slvt"
puts $channel [format "slvt share %.1f%%" [expr {100.0 * $slvt / $total}]]
puts $channel ""
close $channel

report_estimate >> $report
report_worst_slack >> $report
report_checks -path_count 5 >> $report
report_cell_usage >> $report
