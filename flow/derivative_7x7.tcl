# DESIGN
set design_top ddc_slice_7x7

# OUTLINE
# Derived in Floorplan of ddc_slice, section The 7x7 derivative. The die
# stays 2:1 with the core 20 sites inside it, as for the 9x9 slice.
set core_rows 357
set core_sites [expr {10 * $core_rows + 40}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# MACROS
# Four macros. The coverage line buffer is flush with the west and north
# edges of the core, its pins east into the window logic. The kernel bank
# stands on the north edge over the renderer, pins east into the coefficient
# registers, and the boundary table on the north edge over the classifier,
# pins west, so that both tables face the middle. The captured line buffer
# stands south of the centre, 14 um above the core edge so that the port
# wiring keeps the south channel, with its pins east towards the aligner.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_plan {
  coverage_line_buffer fakeram_256x128 *u_coverage_window.u_line_buffer.* 0.0    north MY
  kernel_bank          fakeram7_64x256 *u_kernel_bank.u_sram.*           33.048 north MY
  captured_line_buffer fakeram_256x64  *u_aligner.u_line_buffer.*        83.592 14.04 MY
  boundary_table       fakeram7_64x256 *u_classifier.u_boundary_table.*  132.192 north R0
}

# POWER GRID
# M8 carries no signals, so its straps are at half the M9 pitch, as the
# 1.2 GHz grade has them. On the shorter die the two bump rows lie closer to
# the north edge, where the coverage macro's own grid feeds the logic beside
# it.
set strap_pitch_m8 10.8

# REPAIR
# Repair keeps 10% of each slew limit in hand, and names the scan enable's
# nets at global route too, because sign-off's extraction reads a few nets
# just over a limit that the flow's reads just under it.
set repair_design_options {-slew_margin 10 -case_ports}

# A port buffer that does not pay for itself in timing is taken out by the
# repairs, which leaves a port driving logic directly and fails sign-off, so
# every port keeps its buffer.
set keep_port_buffers 1

# ECO
# Under case analysis the flow sees no slew on the scan enable's nets, so the
# ECO repairs slew and load on the extracted wires with the enable freed.
set eco_repair_design 1
