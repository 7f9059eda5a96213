# CLOCK TREE LEAVES
# The tree builder aims its leaves at a slew of its own choosing unless told
# otherwise, so a grade's leaf slew is passed on as its aim.
if {$::cts_leaf_slew ne ""} {
    lappend ::cts_options -max_slew $::cts_leaf_slew
}
