# ===========================================================================
# place.tcl      laypnr hook, repair settings kept in the database
# ===========================================================================

# Timing repair took the buffer of core_rst_n out again, and sign-off wants
# one at every switching port.
set_opt_config -keep_port_buffers 1

# With cones of logic rebuilt, eqcheck left 60 compare points of the routed
# netlist open after 30 minutes. With the logic kept, it proved the netlist
# in 18 s, and setup slack at the slow corner did not suffer.
set_opt_config -keep_logic 1
