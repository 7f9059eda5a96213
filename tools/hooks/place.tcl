# PORT BUFFERS
# The repairs take out a port buffer that does not pay for itself in timing,
# and so left rst_n driving its synchronizers from the pin in one layout of
# the 1.2 GHz grade. Where a grade keeps its port buffers, the repairs leave
# every one of them.
if {$::keep_port_buffers} {
    set_opt_config -keep_port_buffers 1
}
