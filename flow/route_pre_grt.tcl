# Global-route capacity

# Run 004 routed with the platform's 0.25 on every layer: global route
# used 30% of M2 and 23% of M3, yet after the first detailed-route pass
# two thirds of the 20,457 markers were on M2 and most of the rest on M3,
# where the cells' pins are reached. Keep more of M2 and M3 free for pin
# access and push the rest up. Set here, not in the floorplan, so that the
# placer does not read them.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
