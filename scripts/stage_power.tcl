set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $threads

set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)
set report_file $::env(POWER_REPORT)
lassign $::env(POWER_WINDOW_NS) window_from window_to
set annotation_min 0.95

# DESIGN
# Power is taken at the typical corner, which the flow reads nowhere else.
read_db $layout_dir/$stage.odb
foreach lib [corner_lib_files TT] {
  read_liberty $lib
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
set_layout_rc
set_wire_rc -clock -layer M5

# PARASITICS
# The stages before routing have only the placement estimate. The routed
# ones are extracted as the ECO stage does, and final reads its own SPEF.
switch -- $stage {
  place - cts {
    estimate_parasitics -placement
  }
  route - eco {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $power_dir/$stage.spef
    read_spef $power_dir/$stage.spef
  }
  final {
    read_spef $layout_dir/final.spef
  }
  default {
    error "no power for stage $stage"
  }
}

# ACTIVITY
read_saif -scope TOP/ddc_slice_tb/dut $power_dir/activity.saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set origins [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    dict set origins $origin $count
  }
}
if {![dict exists $origins saif] || ![dict exists $origins unannotated]} {
  error "cannot read the activity annotation report:\n$annotation"
}
set annotated [dict get $origins saif]
set pin_count [tcl::mathop::+ {*}[dict values $origins]]
set annotation_share [expr {double($annotated) / $pin_count}]

# POWER
report_power
set corner [sta::cmd_corner]
set groups {total sequential combinational clock macro pad}
set components {internal switching leakage total}
set design [sta::design_power $corner]
foreach group $groups {
  foreach component $components {
    set power($group,$component) [lindex $design 0]
    set design [lrange $design 1 end]
  }
}
set logic [expr {$power(total,total) - $power(macro,total)}]

# REPORT
set channel [open $report_file.new w]
puts $channel "stage $stage"
puts $channel [format "window_ns %d %d" $window_from $window_to]
puts $channel [format "annotated_pins %d of %d" $annotated $pin_count]
puts $channel [format "annotation_share %.4f" $annotation_share]
puts $channel [format "power_mw %.4f" [expr {$power(total,total) * 1e3}]]
puts $channel [format "macro_power_mw %.4f" [expr {$power(macro,total) * 1e3}]]
puts $channel [format "logic_power_mw %.4f" [expr {$logic * 1e3}]]
foreach group {clock sequential combinational} {
  puts $channel [format "%s_power_mw %.4f" $group [expr {$power($group,total) * 1e3}]]
}
foreach component {internal switching leakage} {
  puts $channel [format "%s_power_mw %.4f" $component [expr {$power(total,$component) * 1e3}]]
}
puts $channel ""
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $corner] internal switching leakage total
  puts $channel [format "%s\t%s\t%.4e\t%.4e\t%.4e\t%.4e" [get_full_name $inst] \
    [get_property $inst ref_name] $internal $switching $leakage $total]
}
close $channel

if {$annotation_share < $annotation_min} {
  error [format "only %.1f%% of the pins have activity from the simulation, below %.0f%%" \
    [expr {100 * $annotation_share}] [expr {100 * $annotation_min}]]
}
file rename -force $report_file.new $report_file
puts [format "stage %s: %.3f mW, logic %.3f mW, %.1f%% of pins annotated" $stage \
  [expr {$power(total,total) * 1e3}] [expr {$logic * 1e3}] [expr {100 * $annotation_share}]]
