# M2 carries the cell pins and rails and M4 the bank pins, so both are eased
# more than the platform does. M6 over the banks is the only west-east
# layer there and is left at the platform's adjustment.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
