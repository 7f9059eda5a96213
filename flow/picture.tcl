set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::env(QT_QPA_PLATFORM) offscreen

read_physical
read_def $layout_dir/final.def

# Fill and the supply grid would hide the cells and wires at this size.
save_image -width 1000 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $layout_dir/final.png
