# POWER GRID
# At the grade's power the drop peaked at 1.9% at the north end of the
# coverage macros, over the 1.8% that the chip leaves the block. M8 carries
# no signals, so its straps are doubled everywhere.
set strap_pitch_m8 10.8

# SPARE CELLS
# The 1.2 GHz grade keeps the spare clusters of the 1.1 GHz slice in their
# places and kinds. They are SLVT, since a patch on x1 RVT spares would miss
# setup at 833 ps.
set spare_vt SL
set spare_places $repo_dir/handoff/spare_cells.txt

# REPAIR
# Sign-off's extraction put a scan enable net 0.6% over the slew limit where
# the flow's was just under it, so repair keeps 10% of each limit in hand. The
# scan enable is under case analysis at global route, so its nets are named
# for repair there too.
set repair_design_options {-slew_margin 10 -case_ports}

# ROUTING
# The table buses of both kernel macros cross the gcells under the south-west
# corner of the reflected kernel macro, where the grade's first route
# overflowed by one or two tracks on edges that still had free tracks. A
# lower reserve in that corner alone moved the overflow to the edge of the
# region, so the reserve on M2 to M4 is lowered by five points everywhere.
set route_layer_adjustments {M2 0.20 M3 0.20 M4 0.10 M5 0.15 M6 0.0 M7 0.15}
