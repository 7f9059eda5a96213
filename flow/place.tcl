set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
read_db $layout_dir/floorplan.odb
read_timing_libraries ss
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Routability-driven placement widens the cells where the trial routes crowd,
# which is under the corners of the north macros.
global_placement -timing_driven -routability_driven -density $place_density

# The detailed placer takes a partial blockage for a full one and rejects
# the taps under it. The hold bands are removed once global placement has
# thinned them, and the room they kept stays for the hold buffers.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN STITCH
source $flow_dir/scan_stitch.tcl

# REPAIR
# Hold is left to the tree stage, where the fast corner is loaded.
estimate_parasitics -placement

# Every switching port gets its own buffer at the pin, so that the chip sees
# one known load and drive. scan_en is under case analysis here and is left
# to the repair below, which builds its tree.
buffer_ports -inputs -outputs

# buffer_ports passes some inputs by, and which ones changes from one netlist
# to the next (rst_n in the grade's power layouts, three cap_ inputs in
# release 1.2). An input other than a clock that still meets logic gets its
# buffer here. scan_en gets one where the shift mode times it free, and the
# flow of release 1.0.1 leaves it to the repair.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports || ($name eq "scan_en" && !$shift_hold_repair)} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set buffered 0
  foreach iterm [$net getITerms] {
    set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set label input_[string map {[ _ ] _} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name $label -net_name $label
    puts "$name: no port buffer, buffered"
  }
}

# The function mode holds scan_en at 0, and a net under case analysis keeps
# all its loads. The enable is freed for the electrical repair alone, so that
# it gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_design_options
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $place_setup_margin

# SPARE CELLS
if {$spare_places eq ""} {
  source $flow_dir/spares.tcl
} else {
  source $flow_dir/spares_kept.tcl
}

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Every endpoint must be constrained before the layout goes on.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "placed design has unconstrained or badly clocked endpoints"
}

# REPORTS
estimate_parasitics -placement
set timing_report $layout_dir/place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format summary >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
puts [format "placed utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# PIN ORDER
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  lappend pins [list [$bterm getName] $edge [expr {[$box xCenter] / double($dbu)}]]
}
set channel [open $layout_dir/pin_order.txt w]
puts $channel "# port edge x_um"
foreach pin [lsort -real -index 2 $pins] {
  puts $channel [format "%s %s %.3f" {*}$pin]
}
close $channel

write_scan_chains $layout_dir/scan_chains.txt

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

# CONGESTION
# A trial global route of the saved placement shows how crowded it is.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box layer adjustment} $route_region_adjustments {
  set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
}
global_route -allow_congestion -congestion_report_file $layout_dir/place_congestion.rpt

# NETLIST
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $layout_dir/place.v
