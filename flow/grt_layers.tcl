# Run r1's first routing pass left 21,000 of its 33,700 markers on M2 and
# 8,500 on M3, where global routing had put 39% and 35% of their capacity,
# while M4 to M7 stayed at 22% or less. Global routing therefore leaves more
# of M2 and M3 to pin access and moves the longer wires up. The placer keeps
# the platform's adjustment, which it reads from the floorplan.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
