set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

read_db $layout_dir/$stage.odb

# NETLIST
# Tap, filler and end cells have no model and carry no signal, so they are
# left out as at the end of placement.
set block [ord::get_db_block]
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $power_dir/netlist.v
