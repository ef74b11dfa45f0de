# Global routing resources at the top

# Every top signal runs east or west through the band and the west region,
# since the tiles block M1 to M6, so the layers there get less of the
# derating that the platform sets for detailed routing. The horizontal
# layers carry the band's bus and get the least.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
