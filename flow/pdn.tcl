# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5/M6 straps are the platform's. M7 joins M6 to the M8/M9
# mesh, which carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing 0.448 \
  -pitch $strap_pitch_m7 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -spacing 1.0 \
  -pitch $strap_pitch_m8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -spacing 1.0 \
  -pitch $strap_pitch_m9 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM GRID
# The SRAM supply pins are M4 stripes across the whole macro, which the
# core's M5 straps would reach only where they happen to cross. Each macro
# gets M5 straps of its own, tied down to M4 and up to the core's M6. Its
# halo stays inside the row cut, so that the rails of the rows beside the
# macro keep their vias up.
set sram_grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
