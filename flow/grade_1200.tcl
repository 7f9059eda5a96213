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

# SCAN
# The shift mode times scan_en free and both domains on related 10 ns
# clocks, and its hold is repaired with the function mode's.
set shift_hold_repair 1

# REPAIR
# Sign-off's extraction put a scan enable net 0.6% over the slew limit where
# the flow's was just under it, so repair keeps 10% of each limit in hand. The
# scan enable is under case analysis at global route, so its nets are named
# for repair there too.
set repair_design_options {-slew_margin 10 -case_ports}

# rst_n lost its port buffer in the grade's power layouts, which
# sign-off's electrical check fails, so every port keeps its buffer.
set keep_port_buffers 1

# PLACEMENT
# Release 1.3 adds 95 clock gates and 1,505 bits of word compares, which
# place at 54.1%, so the floorplan check's placed band reaches 56%. The
# routed design stays within the specification's 58%.
set placed_utilization_max 0.56

# CLOCK TREE
# Sign-off holds the register clock pins to 60 ps of slew at the typical
# corner on ASAP7. Less the grade's 10% margin that is 54 ps, about 85 ps at
# SS by the ratio of this tree's slews. The leaves aim at 75 ps: at 85 ps
# eight pins read 57 ps at TT in the flow's extraction, and at 150 ps a clock
# gate drove its ten taps at 60.2 ps in sign-off (run R37). The tool's own
# aim, 37.5 ps, took a third more buffers.
set cts_leaf_slew 75

# ROUTING
# The table buses of both kernel macros cross the gcells under the south-west
# corner of the reflected kernel macro, where the grade's first route
# overflowed by one or two tracks on edges that still had free tracks. A
# lower reserve in that corner alone moved the overflow to the edge of the
# region, so the reserve on M2 to M4 was lowered by five points everywhere.
# The gates of release 1.3 add clock nets in the channel between the kernel
# macros, which overflowed by one track again, so M2 to M5 and M7 give up
# five points more. The hold buffers that the shift mode adds between the
# two domains crowd the staging registers in the middle of the die, which
# overflowed by two tracks, so M2 and M4 give up five points more again.
set route_layer_adjustments {M2 0.10 M3 0.15 M4 0.0 M5 0.10 M6 0.0 M7 0.10}

# ECO
# Under case analysis the flow sees no slew on the scan enable's nets, and a
# repair after global routing left one of its inverters driving twelve loads
# at 334 ps in sign-off. The ECO repairs slew and load on the extracted wires
# with the enable freed, as placement does.
set eco_repair_design 1
