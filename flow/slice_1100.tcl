# SPARE CELLS
# The slice keeps the spare clusters of release 1.1 in their places and
# kinds, so a metal-only change planned on them still fits.
set spare_places $repo_dir/handoff/spare_cells.txt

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

# ROUTING
# Below the reflected kernel macro's south-west corner the kernel tables' read
# buses, the staging registers and the hold buffers of the shift mode's repair
# meet, where M5 straps take horizontal tracks on M2 to M4 at every row. With
# the reserve of release 1.1 global routing overflowed there by one or two
# tracks, so the horizontal layers M2 and M4 keep the grade's reserve, which
# met the same crowding.
set route_layer_adjustments {M2 0.10 M3 0.25 M4 0.0 M5 0.15 M6 0.0 M7 0.15}
