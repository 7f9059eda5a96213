set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
file mkdir $layout_dir

# DESIGN
read_physical
read_timing_libraries ss
read_verilog $netlist_file
link_design $design_top
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use_cells
run_hook floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core_box [list $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Macro pins are on the M4 tracks when the origin is a multiple of the M4
# pitch, and the left edge is kept on the site grid.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set macro_pitch_y 0.048
set core_top [expr {$core_margin + $core_height}]
set macro_boxes {}
set claimed {}
foreach {role master pattern x y orient} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]
        && ![dict exists $claimed [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$role: [llength $found] instances of $master match '$pattern'"
  }
  set inst [lindex $found 0]
  dict set claimed [$inst getName] $role
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x_die [expr {$core_margin + [snap_down $x $site_width]}]
  if {$y eq "north"} {
    set y_die [snap_down [expr {$core_top - $height}] $macro_pitch_y]
  } else {
    set y_die [snap_down [expr {$core_margin + $y}] $macro_pitch_y]
  }
  place_macro -macro_name [$inst getName] -location [list $x_die $y_die] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set placed [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  dict set macro_boxes $role [list $inst $orient $placed]
  puts [format "macro %-22s %-28s %-3s at %s" $role [$inst getName] $orient $placed]
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# HOLD BANDS
# Each SRAM input takes hold buffers at the fast corner, so the placer fills
# the strip along each pin edge only partly.
dict for {role entry} $macro_boxes {
  lassign $entry inst orient placed
  lassign $placed x0 y0 x1 y1
  if {$orient in {MY FN}} {
    set band_x0 [expr {$x1 + $macro_halo}]
    set band_x1 [expr {$band_x0 + $hold_band_width}]
  } else {
    set band_x1 [expr {$x0 - $macro_halo}]
    set band_x0 [expr {$band_x1 - $hold_band_width}]
  }
  set band_y0 [expr {max($y0 - $macro_halo, $core_margin)}]
  set band_y1 [expr {min($y1 + $macro_halo, $core_top)}]
  create_blockage -region [list $band_x0 $band_y0 $band_x1 $band_y1] \
    -max_density $hold_band_density
}

# PLACEMENT BLOCKAGES
# Partial blockages of the settings, in um of the die, for global placement.
foreach {box density} $place_blockages {
  create_blockage -region $box -max_density $density
}

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
# Every port goes on the south edge on M5, in the groups' order from west to
# east, with clk at the middle of the edge. The ports before clk share the
# west half and the rest the east half. A pin under an M5 strap could only
# leave sideways, so those tracks are skipped.
# Buses keep the netlist's port order, least significant bit first.
set netlist_text [read [set channel [open $netlist_file]]]
close $channel
set port_rank {}
foreach {- name} [regexp -all -inline {(?:input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;} $netlist_text] {
  if {![dict exists $port_rank $name]} {
    dict set port_rank $name [dict size $port_rank]
  }
}
proc port_key {name} {
  if {![regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  set rank [expr {[dict exists $::port_rank $base] ? [dict get $::port_rank $base] : 99999}]
  return [format "%06d %06d" $rank $bit]
}
proc compare_ports {a b} {
  return [string compare [port_key $a] [port_key $b]]
}

set groups {}
set assigned {}
foreach pattern $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $assigned $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach word $pattern {
      if {[string match $word $name]} {
        lappend members $name
        dict set assigned $name 1
        break
      }
    }
  }
  lappend groups [lsort -command compare_ports $members]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] is in no pin group"
  }
}

set clock_group [lsearch -exact $pin_groups {clk rst_n}]
set west_groups [lrange $groups 0 [expr {$clock_group - 1}]]
set east_groups [lrange $groups $clock_group end]
set middle [expr {$die_width / 2.0}]

proc spread_groups {groups x0 x1} {
  set gap_slots 3
  set slots [expr {-$gap_slots}]
  foreach group $groups {
    incr slots [expr {[llength $group] + $gap_slots}]
  }
  set pitch [expr {($x1 - $x0) / max($slots - 1, 1)}]
  set positions {}
  set slot 0
  foreach group $groups {
    foreach name $group {
      lappend positions $name [expr {$x0 + $slot * $pitch}]
      incr slot
    }
    incr slot $gap_slots
  }
  return $positions
}

set pin_lo [expr {$pin_corner_keepout}]
set pin_hi [expr {$die_width - $pin_corner_keepout}]
set wanted [concat \
  [spread_groups $west_groups $pin_lo [expr {$middle - 2.0}]] \
  [spread_groups $east_groups $middle $pin_hi]]

set pin_layer_obj [[$db getTech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $pin_layer_obj] getGridX]
set strap_reach [expr {round(($core_margin + 1.0) * $dbu)}]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $pin_layer_obj || [$sbox yMin] > $strap_reach} {
        continue
      }
      lappend blocked [expr {[$sbox xMin] - $dbu / 10}] [expr {[$sbox xMax] + $dbu / 10}]
    }
  }
}

set track_index 0
set last_x -1
set min_step [expr {round($pin_min_pitch * $dbu)}]
foreach {name x} $wanted {
  set target [expr {round($x * $dbu)}]
  while {$track_index < [llength $tracks]} {
    set track [lindex $tracks $track_index]
    set free [expr {$track >= $target && $track >= $last_x + $min_step}]
    foreach {b0 b1} $blocked {
      if {$track >= $b0 && $track <= $b1} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
    incr track_index
  }
  if {$track_index >= [llength $tracks]} {
    error "no track left on the south edge for $name"
  }
  set last_x $track
  place_pin -pin_name $name -layer $pin_layer \
    -location [list [expr {$track / double($dbu)}] 0] -force_to_die_boundary
}

# SCAN SWAP
source $flow_dir/scan_swap.tcl

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
