# SPARE CELLS
# The slice keeps the spare clusters of release 1.1 in their places and
# kinds, so a metal-only change planned on them still fits.
set spare_places $repo_dir/handoff/spare_cells.txt

# SCAN
# The shift mode times scan_en free and both domains on one test clock, and
# its hold is repaired with the function mode's.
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
