# ============================================================================
# pre_global_route.tcl : global-route capacity by layer (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================
# The platform reduces every layer from M2 to M7 by 0.25. With that, run 17's
# global route left M2 at 34% and M3 at 45% of their capacity but M6 and M7
# at 17% and 16%, and detailed route found half of its 21,859 first-pass
# violations on M2 (end-of-line keep-out, short and spacing between the
# cells' pins), taking 45 minutes for that pass and over three hours in all.
# M2 and M3 carry the cells' pin access, so global route keeps more of
# them free and sends the longer wires up, where capacity is left over.
# Set here, not in the floorplan's routing set-up, so that placement and
# the tree are not judged against the smaller M2 and M3.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.15

# Clock wires as the extraction sees them
source [file join [file dirname [info script]] clock_wire_rc.tcl]
