# the strips beside the SRAMs carry every lane that enters below their top
# edge, and route only with the tracks that the stock adjustment of 0.25
# leaves back, so less is kept back here
set_global_routing_layer_adjustment M2-M5 0.15
