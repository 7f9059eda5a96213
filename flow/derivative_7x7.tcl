# DESIGN
set design_top ddc_slice_7x7

# OUTLINE
# Derived in Floorplan of ddc_slice, section The 7x7 derivative.
set core_rows 357
set core_sites [expr {10 * $core_rows + 40}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# MACROS
# The two tables face each other across the middle. The captured line buffer
# stands 14 um above the core edge, which keeps the south channel for the
# port wiring.
set macro_plan {
  coverage_line_buffer fakeram_256x128 *u_coverage_window.u_line_buffer.* 0.0    north MY
  kernel_bank          fakeram7_64x256 *u_kernel_bank.u_sram.*           33.048 north MY
  captured_line_buffer fakeram_256x64  *u_aligner.u_line_buffer.*        83.592 14.04 MY
  boundary_table       fakeram7_64x256 *u_classifier.u_boundary_table.*  132.192 north R0
}

# POWER GRID
# M8 carries no signals, so its straps are doubled as on the 1.2 GHz grade,
# where that took the drop at the north end of the coverage macros from 1.9%
# to 1.2%.
set strap_pitch_m8 10.8

# SCAN
# The shift mode times scan_en free and both domains on related 10 ns
# clocks, and its hold is repaired with the function mode's.
set shift_hold_repair 1

# REPAIR
# Sign-off's extraction reads a few nets just over a slew limit that the
# flow's reads just under, so repair keeps 10% in hand, and the scan enable's
# nets are named for repair at global route too.
set repair_design_options {-slew_margin 10 -case_ports}

# The repairs take out a port buffer that does not pay for itself in timing,
# which leaves the port driving logic and fails sign-off.
set keep_port_buffers 1

# ECO
# Under case analysis the flow sees no slew on the scan enable's nets.
set eco_repair_design 1
