source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count [expr {min($threads, 4)}]

proc required_file {name default} {
  set path [file normalize [setting $name $default]]
  if {![file readable $path]} {
    error "cannot read $path ($name)"
  }
  return $path
}

set odb_file [required_file LATENCY_ODB $layout_dir/final.odb]
set spef_file [required_file LATENCY_SPEF $layout_dir/final.spef]
set sdc_file [required_file LATENCY_SDC $repo_dir/constraints/func.sdc]
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set"
}
set period_ps [expr {double($::env(CLK_PERIOD_PS))}]
set minimum_share 0.70

# DESIGN AT SS
read_db $odb_file
read_timing_libraries ss
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# STAGE REGISTERS
# Each stage is the logic in front of the registers that its edge loads. The
# names carry the edge as _sN where the RTL has one. The renderer's and the
# classifier's compressor registers and the tracker sums have none and are
# placed by the plan's table. Stages of the captured path are taken before the
# coverage path, so that the stream control and aligner registers of edges 5
# to 8 go there.
set stage_patterns {
  {captured 1} {^u_stream_control\.capture_.*_s5\M}
  {captured 2} {^u_aligner\..*_s6\M}
  {captured 3} {^u_aligner\..*_s7\M}
  {captured 4} {^u_aligner\..*_s8\M}
  {coverage 1} {_s1\M}
  {coverage 2} {_s2\M|^u_coverage_window\.}
  {coverage 3} {_s3\M}
  {coverage 4} {_s4\M|^u_reference_renderer\.g_kernel\[\d+\]\.u_kernel_sum\.u_wallace\.g_level\[\d+\]\.g_cut\.}
  {coverage 5} {_s5\M|^u_reference_renderer\.g_kernel\[\d+\]\.u_kernel_sum\.u_wallace\.reduced_bits}
  {coverage 6} {_s6\M}
  {coverage 7} {_s7\M}
  {coverage 8} {_s8\M|^u_reference_renderer\.reference_[rt]\M}
  {coverage 9} {_s9\M|^u_classifier\.g_plane\[\d+\]\.u_product_[rt]\.u_wallace\.}
  {coverage 10} {_s10\M|^u_alignment_tracker\.(accumulator_|line_total)}
  {coverage 11} {^u_result_packer\.res_(word|valid)\M|_s11\M}
}
# The captured path's last three edges share their registers with the
# coverage path's, so they are read from those registers' residual bits.
set shared_patterns {
  {captured 5} {^u_classifier\.residual_[rt]_s9\M}
  {captured 6} {^u_classifier\.residual_[rt]_s10\M}
  {captured 7} {^u_result_packer\.res_word\M}
}
set coverage_last 11
set captured_last 7
set arithmetic_first 3
set arithmetic_last 10

set endpoints [dict create]
set examples [dict create]
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  set data_pin [get_pins -quiet $name/D]
  if {$data_pin eq ""} {
    continue
  }
  set matches {}
  foreach {stage pattern} $stage_patterns {
    if {[regexp $pattern $name]} {
      lappend matches $stage
      break
    }
  }
  foreach {stage pattern} $shared_patterns {
    if {[regexp $pattern $name]} {
      lappend matches $stage
    }
  }
  foreach stage $matches {
    dict lappend endpoints $stage $data_pin
    regsub {(\[\d+\])?(\$_\w+)?$} $name {} group
    dict set examples $stage $group 1
  }
}

# TABLE
set failures 0
puts [format "%-9s %4s %6s %10s %9s %6s  %s" path edge flops "used (ps)" "slack" share "worst endpoint"]
foreach {path last} [list coverage $coverage_last captured $captured_last] {
  for {set edge 1} {$edge <= $last} {incr edge} {
    set stage [list $path $edge]
    if {![dict exists $endpoints $stage]} {
      error "no register found for $path edge $edge"
    }
    set pins [dict get $endpoints $stage]
    set path_ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      error "no timed path ends at $path edge $edge"
    }
    set path_end [lindex $path_ends 0]
    set slack_ps [get_property $path_end slack]
    set used_ps [expr {$period_ps - $slack_ps}]
    set share [expr {$used_ps / $period_ps}]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set flag ""
    if {$path eq "coverage" && $edge >= $arithmetic_first && $edge <= $arithmetic_last && $share < $minimum_share} {
      set flag "  below 70%"
      incr failures
    }
    puts [format "%-9s %4d %6d %10.1f %9.1f %5.0f%%  %s%s" $path $edge [llength $pins] \
      $used_ps $slack_ps [expr {100 * $share}] $endpoint $flag]
  }
}

puts "\nregisters taken for each stage:"
foreach {path last} [list coverage $coverage_last captured $captured_last] {
  for {set edge 1} {$edge <= $last} {incr edge} {
    puts [format "  %-9s %2d  %s" $path $edge [join [lsort [dict keys [dict get $examples [list $path $edge]]]] " "]]
  }
}

if {$failures > 0} {
  error "$failures arithmetic stages of the coverage path use less than 70% of the period"
}
puts "latency table: every arithmetic stage of the coverage path uses 70% of the period or more"
