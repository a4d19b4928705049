# Hook after the flow's global route stage (POST_GLOBAL_ROUTE_TCL).
# the detailed router and the ECO stages take their layers from the database,
# and M8 carries power only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
