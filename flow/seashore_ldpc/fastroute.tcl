# Global route keeps 30% of the vertical layers and 20% of the horizontal
# ones in hand. With 30% on all four, the overflow left after repair was 184
# tracks, 35 on Metal3 and 149 on Metal5, in the logic band beside the
# staging SRAMs, on edges that all had free tracks; with 20% on Metal3 and
# Metal5 it is 8 (runs/outline-13-1.rst).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.2
set_routing_layers -signal Metal2-Metal5
