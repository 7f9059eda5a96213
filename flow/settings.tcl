# PATHS
set repo_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set layout_dir [file normalize [setting LAYOUT_DIR $repo_dir/build/layout]]
set netlist_file [file normalize [setting NETLIST $repo_dir/build/synth/ddc_slice.v]]
set flow_sdc [file normalize [setting SDC_FILE $repo_dir/constraints/func.sdc]]
set shift_sdc [file normalize [setting SHIFT_SDC_FILE $repo_dir/constraints/shift.sdc]]
set design_top ddc_slice
set threads [setting THREADS 8]
set hook_dir [setting HOOK_DIR ""]

# A tool's own settings for a stage come from HOOK_DIR/STAGE.tcl.
proc run_hook {stage} {
  if {$::hook_dir ne "" && [file exists $::hook_dir/$stage.tcl]} {
    uplevel #0 [list source $::hook_dir/$stage.tcl]
  }
}

# LIBRARIES
set vt_tags {R L SL}                      ;# RVT first, as synthesis orders them
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

proc corner_lib_files {corner} {
  set files {}
  foreach vt $::vt_tags {
    set tag ${vt}VT
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  # The fakerams have a single view, used at every corner.
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set fill_cells {}
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${cell}_ASAP7_75t_R
}
set gds_files {}
foreach vt $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

proc read_physical {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
}

set lib_files(ss) [corner_lib_files SS]
set lib_files(ff) [corner_lib_files FF]

# Loads SS alone, or SS and FF as two corners.
proc read_timing_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::lib_files($corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::lib_files($corners) {
      read_liberty $lib
    }
  }
}

# RC
# M8 and M9 carry only the supply mesh. The platform gives them no
# resistance, which stops the drop analysis, so take the extraction rules'.
proc set_layout_rc {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# FLOORPLAN
# Derived in Floorplan of ddc_slice, section Outline.
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set core_rows 424
set core_sites [expr {10 * $core_rows + 40}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set placed_utilization_min 0.48
set placed_utilization_max 0.53

set macro_halo 1.62
set hold_band_width 5.4
set hold_band_density 50
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30
set place_blockages {}                     ;# {x0 y0 x1 y1} max density, in um of the die

# Macro sites. x is the left edge in um east of the core's west edge, y the
# lower edge in um above the core, or north for flush with the top of the
# core. Each line takes the one instance of its master that matches the
# pattern and that no earlier line took. The two coverage macros stand side by
# side with their pins east, and the western one reaches the window logic
# through the channel and over its neighbour. The two kernel macros face each
# other across the channel that holds the coefficient load. The reflected
# kernel's west edge lies between two columns of M5 straps, whose via stacks
# narrow the horizontal tracks under its corner, where the table buses turn.
# The captured macro stands in the gap east of it, so that no north macro
# pinches the wiring above it.
set macro_plan {
  coverage_line_buffer_0 fakeram_256x128 *u_line_buffer_0.* 0.0    north MY
  coverage_line_buffer_1 fakeram_256x128 *u_line_buffer_1.* 27.54  north MY
  kernel_bank_t          fakeram7_64x256 *u_sram_t.*        62.1   north MY
  kernel_bank_r          fakeram7_64x256 *u_sram_r.*        116.1  north R0
  boundary_table         fakeram7_64x256 *u_boundary_table* 172.8  north R0
  captured_line_buffer   fakeram_256x64  *                  150.12 14.04 R0
}

# PINS
set pin_layer M5
set pin_groups {cov_* cap_* {clk rst_n} res_* reg_* scan_*}
set pin_corner_keepout 4.0
set pin_min_pitch 0.192

# POWER
set supply_top_layer M9
set strap_pitch_m7 21.6
set strap_pitch_m8 21.6
set strap_pitch_m9 21.6
set strap_width_m7 0.544
set strap_width_m8 1.6
set strap_width_m9 1.6
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7
# Share of each layer's tracks that global routing leaves to the detailed
# router. Pin access crowds M2 and M3. Over the SRAMs M6 is the only
# horizontal layer left to signals and routes in full.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.0 M7 0.15}
set route_region_adjustments {}              ;# {x0 y0 x1 y1} layer share, in um

# SCAN
set scan_chain_count 16
set scan_clock_chains 15
set scan_main_clock clk
set scan_test_clock reg_clk
set scan_enable_max_fanout 80
set scan_exempt_masters {DFFASRHQNx1_*}
set shift_hold_repair 0                 ;# 1: hold is repaired in the shift mode too, and scan_en is buffered at its port
# The timing models time scan_en free under the function mode's constraints,
# where it has a delay against each clock. Each delay bounds its own clock's
# registers there, and neither is a crossing.
set scan_enable_exceptions {
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

# REPAIR
set repair_design_options {}
set keep_port_buffers 0                   ;# 1: no repair takes out a port's buffer

# PLACEMENT
# The core is sized for 54% when routed, so a target a little above that
# spreads the logic over the core instead of packing it and leaving the edges
# empty.
set place_density 0.56
set place_setup_margin 0

# SPARE CELLS
# Derived in Floorplan of ddc_slice, section Spare cells. The kit has no
# two-input multiplexer, so an AO22 with one of the cluster's inverters makes
# one.
set spare_prefix spare
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R   2
  nor2  NOR2x1_ASAP7_75t_R    2
  inv   INVx1_ASAP7_75t_R     3
  buf   BUFx2_ASAP7_75t_R     2
  ao22  AO22x1_ASAP7_75t_R    2
  flop  DFFHQNx1_ASAP7_75t_R  1
  tiehi TIEHIx1_ASAP7_75t_R   1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_vt R                            ;# flavour that replaces the masters' _R
set spare_places ""                       ;# a spare list whose places are kept
set spare_clock clk
set spare_pitch_x 21.6
set spare_pitch_y 22.9
set spare_macro_clearance 1.0
set spare_min_cells 100                   ;# logic cells within a pitch window
set spare_cluster_width 4.32
set spare_units {
  coverage_window  {u_coverage_window.}
  kernel_bank      {u_kernel_bank.}
  renderer         {u_reference_renderer.}
  classifier       {u_classifier.}
  aligner          {u_aligner.}
  tracker          {u_alignment_tracker.}
  stream_control   {u_stream_control. u_result_packer.}
  register_port    {u_register_port. u_register_file. u_reg_reset}
}

# CLOCK TREE
set cts_max_skew 30
set cts_options {}
set cts_leaf_slew ""                      ;# slew aim at the register clock pins, ps; "" leaves it to the tool

# ECO
# The routed database is repaired only below these extracted slacks, which
# cover the few ps between the flow's extraction and sign-off's.
set eco_setup_margin 5
set eco_hold_margin 3
set eco_repair_design 0                   ;# 1: slew and load repair on extracted wires too

# SPEED GRADE
# A grade other than 1.1 GHz overrides some of the above in a file of its own.
set grade_settings [setting GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source [file join $repo_dir $grade_settings]
}
