# ============================================================================
# grt.tcl : routing layer capacity for global routing
# ============================================================================

# M2 to M5 keep the platform's quarter in reserve. With 10% on M4 the guides
# filled the band under the register file row, and the detailed router left
# most of its markers on M2 to M4. M6 keeps 10%, because the trunk runs along
# the band on M6 at double width, and with 25% its west branch detoured and
# came 34 ps later than the east branch.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
