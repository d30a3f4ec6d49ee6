# ----------------------------------------------------------------------
# route_capacity.tcl: global route capacity of the signal layers
# ----------------------------------------------------------------------

# The placer keeps the reservations of fastroute.tcl, and the router
# counts every track. Under those reservations the SRAM pin fields
# overflowed the channels and the south band below them by up to 114
# tracks, while every such edge still had free tracks.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
