# ==============================================================================
# fastroute.tcl
# Routing layers and global-route capacity of release 2.1
# ==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Release 2.0's capacities, but for Metal2. The power tree's trunk climbs
# through the 113 um channel between the two predictor macros, and there the
# Metal2 edge that straddles the backward predictor's west side stayed one
# track over its adjusted capacity at 0.50 in two runs, with free tracks left.
# Detailed routing of the same layout was clean, so the reserve is eased.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
