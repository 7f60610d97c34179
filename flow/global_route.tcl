# The platform keeps a quarter of every layer's tracks back from global routing for the detailed
# router. That room is needed on M2 and M3, where the router reaches the cell pins; on M4 to M7,
# which carry no cell pins, 0.15 is kept, and 0.10 on M6, whose last track over the lane band the
# detailed router can fill.
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M6 0.10

# A level whose lane band carries more repair buffers may free more tracks; ROUTE_ADJUSTMENTS lists
# layers and the share that each keeps back.
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
