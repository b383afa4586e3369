# ============================================================================
# route_settings.tcl
# Fit partition route settings, shared by the route and ECO stages
# ============================================================================

# The first detailed route on a plan with 0.30 held back on Metal2 ended its
# first pass with 12,185 shorts on Metal2 and lost only a quarter of its
# violations in the second, at 20 minutes a pass, while the plan used 17% of
# Metal4 and 5% of Metal5. Metal2 now keeps most
# of its tracks for pin access, and the router moves the long runs up.
# Metal5 has already lost every fourth track to the reserved obstructions,
# which the router counts by itself. With 0.60, 0.35 and 0.15 the channel
# between the window SRAMs overflowed (252, all of it inside the channel),
# so each layer keeps five points less in hand.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00

# The SRAM halos already keep cells away from the macro edges, and the
# router's default extra GCell of blockage around each SRAM closed the
# channels beside them.
grt::set_macro_extension 0

source $::flow_dir/detailed_route.tcl
