source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count [expr {min($threads, 4)}]

proc required_file {name default} {
  set path [file normalize [setting $name $default]]
  if {![file readable $path]} {
    error "cannot read $path ($name)"
  }
  return $path
}

set odb_file [required_file CLASSES_ODB $layout_dir/final.odb]
set spef_file [required_file CLASSES_SPEF $layout_dir/final.spef]
set sdc_file [required_file CLASSES_SDC $repo_dir/constraints/func.sdc]
set plan_dir [file normalize [setting PLAN_DIR [file join $layout_dir .. checks endpoint_classes]]]
set target_period [setting TARGET_PERIOD_PS 833]
file mkdir $plan_dir

# DESIGN AT SS
# The layout is read at its own grade's period, and endpoints are counted
# against the target period.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set"
}
read_db $odb_file
read_timing_libraries ss
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

set period [get_property [get_clocks clk] period]
set margin [expr {$period - $target_period}]
puts "clk period $period ps, target $target_period ps, endpoints below $margin ps"

# STAGE PATTERNS
# The latency table script holds the register patterns of each edge. They are
# read from it, so that both scripts always place a register on the same edge.
set table_script [file join $repo_dir scripts latency_table.tcl]
set handle [open $table_script]
set table_text [read $handle]
close $handle
foreach name {stage_patterns shared_patterns} {
  if {![regexp "\nset $name (\\{.*?\n\\})\n" $table_text -> body]} {
    error "no $name in $table_script"
  }
  set $name [lindex $body 0]
}
if {[llength $stage_patterns] != 30 || [llength $shared_patterns] != 6} {
  error "stage patterns of $table_script are not the 15 and 3 edges expected"
}

proc register_edges {name} {
  set edges {}
  foreach {stage pattern} $::stage_patterns {
    if {[regexp $pattern $name]} {
      lappend edges [join $stage " "]
      break
    }
  }
  foreach {stage pattern} $::shared_patterns {
    if {[regexp $pattern $name]} {
      lappend edges [join $stage " "]
    }
  }
  return $edges
}

proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return other
}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [$pin instance]
}

proc is_memory {instance} {
  expr {$instance ne "" && [string match fakeram* [get_property $instance ref_name]]}
}

proc launch_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# Every register is clocked on the rising edge, so clock pin arrivals are
# read for that edge alone.
if {[llength [all_registers -fall_clock [all_clocks] -cells]] > 0} {
  error "falling-edge registers found; clock arrivals would need the falling edge"
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# The input delays count from a reference clock pin, so the launch clock
# arrival of a port path is read back from the report's external delay line.
proc input_launch_arrival {startpoint endpoint} {
  with_output_to_variable text [list report_checks -path_delay max -from $startpoint -to $endpoint \
    -format full_clock_expanded -digits 3]
  if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay} $text -> delay time]} {
    return [expr {$time - $delay}]
  }
  return ""
}

# ENDPOINTS UNDER THE MARGIN
# find_timing_paths takes its slack bound in the libraries' time unit (ps),
# so the margin is passed as it stands and not in ns.
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]

set rows {}
set found_pins [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set startpoint [get_property $path_end startpoint]
  set endpoint [get_property $path_end endpoint]
  set start_name [get_full_name $startpoint]
  set end_name [get_full_name $endpoint]
  dict set found_pins $end_name 1
  set start_instance [pin_instance $startpoint]
  set end_instance [pin_instance $endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock_name [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]

  if {$end_instance eq ""} {
    set unit port
    set edges {}
  } else {
    set unit [unit_of [get_full_name $end_instance]]
    set edges [register_edges [get_full_name $end_instance]]
  }
  set start_unit [expr {$start_instance eq "" ? "port" : [unit_of [get_full_name $start_instance]]}]

  set memory [expr {[is_memory $start_instance] || [is_memory $end_instance]}]
  set clock_gate 0
  if {$end_instance ne "" && [string match ICG* [get_property $end_instance ref_name]]
      && [get_name $endpoint] in {ENA SE}} {
    set clock_gate 1
  }
  set crossing [expr {$start_clock_name ne "-" && $end_clock_name ne "-" && $start_clock_name ne $end_clock_name}]
  set port "-"
  if {$start_instance eq "" && $end_instance eq ""} {
    set port in,out
  } elseif {$start_instance eq ""} {
    set port in
  } elseif {$end_instance eq ""} {
    set port out
  }

  # Clock arrivals
  set launch "-"
  if {$start_instance ne ""} {
    set clock_pin [launch_clock_pin $start_instance]
    if {$clock_pin ne ""} {
      set launch [get_property $clock_pin arrival_max_rise]
    }
  } elseif {[get_property $startpoint direction] eq "input"} {
    set launch [input_launch_arrival $startpoint $endpoint]
    if {$launch eq ""} {
      set launch "-"
    }
  }
  set capture [ps [$path_end target_clk_delay]]
  set crpr [ps [$path_end crpr]]
  # Paths under set_max_delay -ignore_clock_latency see no skew.
  if {[$path_end is_path_delay] || $launch eq "-"} {
    set skew "-"
  } else {
    set skew [format %.2f [expr {$capture - $launch}]]
  }
  if {$launch ne "-"} {
    set launch [format %.2f $launch]
  }

  lappend rows [list $end_name [format %.2f $slack] $start_name $start_unit $unit \
    [expr {[llength $edges] ? [join $edges ,] : "-"}] $memory $clock_gate $crossing $port \
    $start_clock_name $end_clock_name $launch [format %.2f $capture] $skew [format %.2f $crpr]]
}

# SIMPLE COUNT
# Every data input of a register, memory or clock gate and every output port,
# by the slack stored on the pin, to catch endpoints that the path search drops.
set counted_pins [dict create]
foreach instance [get_cells *] {
  if {!([get_property $instance is_sequential] || [get_property $instance is_memory]
        || [get_property $instance is_clock_gate])} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $margin} {
      dict set counted_pins [get_full_name $pin] 1
    }
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack ne "INF" && $slack < $margin} {
    dict set counted_pins [get_full_name $port] 1
  }
}
set missing {}
foreach name [dict keys $counted_pins] {
  if {![dict exists $found_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $found_pins] {
  if {![dict exists $counted_pins $name]} {
    lappend extra $name
  }
}
puts "path search [dict size $found_pins] endpoints, pin count [dict size $counted_pins]"

set worst [worst_slack -max]
report_worst_slack -max -digits 2
set first_slack [expr {[llength $path_ends] ? [get_property [lindex $path_ends 0] slack] : "INF"}]

# NEAREST SLACK OF EACH CLASS
set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set class_paths [list \
  memory_in [list -to [get_pins -of_objects $memories -filter "direction == input"]] \
  memory_out [list -from $memories] \
  clock_gate [list -to $gate_enables] \
  clk_to_reg_clk [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  reg_clk_to_clk [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  input_port [list -from [all_inputs -no_clocks]] \
  output_port [list -to [all_outputs]]]
set nearest {}
foreach {class options} $class_paths {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  set best INF
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$best eq "INF" || $slack < $best} {
      set best $slack
    }
  }
  lappend nearest $class [expr {$best eq "INF" ? "-" : [format %.2f $best]}]
}

# ENDPOINT FILE
set handle [open $plan_dir/endpoints.txt w]
puts $handle "# period $period"
puts $handle "# target $target_period"
puts $handle "# margin $margin"
puts $handle [format "# worst_slack %.2f" $worst]
puts $handle "# pin_count [dict size $counted_pins]"
foreach {class slack} $nearest {
  puts $handle "# nearest_$class $slack"
}
puts $handle [join {endpoint slack startpoint start_unit unit edges memory clock_gate crossing port \
  launch_clock capture_clock launch_arrival capture_arrival skew crpr} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle

# CELLS BY UNIT
# Standard cells only. Tap, filler and decap cells carry no logic.
set cells [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set unit [unit_of [$instance getName]]
  dict incr cells "$unit total"
  dict incr cells "$unit $vt"
}
set handle [open $plan_dir/cells_by_unit.txt w]
puts $handle [join {unit cells rvt lvt slvt} "\t"]
foreach key [lsort [dict keys $cells "* total"]] {
  set unit [lindex $key 0]
  set counts {}
  foreach vt {total R L SL} {
    lappend counts [expr {[dict exists $cells "$unit $vt"] ? [dict get $cells "$unit $vt"] : 0}]
  }
  puts $handle [join [concat $unit $counts] "\t"]
}
close $handle

# WORST PATHS
set handle [open $plan_dir/worst_paths.rpt w]
foreach path_end [lrange $path_ends 0 4] {
  set startpoint [get_property $path_end startpoint]
  set start_instance [pin_instance $startpoint]
  set from [expr {$start_instance eq "" ? $startpoint : $start_instance}]
  with_output_to_variable text [list report_checks -path_delay max \
    -from $from -to [get_property $path_end endpoint] -format full_clock_expanded -digits 2]
  puts $handle $text
}
close $handle

# CHECKS
if {[llength $missing] > 0 || [llength $extra] > 0} {
  error "path search and pin count disagree: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
if {$first_slack ne "INF" && abs($first_slack - $worst) > 0.01} {
  error "worst slack $worst ps is not the first path's $first_slack ps"
}
puts "endpoint classes: [llength $rows] endpoints below $margin ps written to $plan_dir"
