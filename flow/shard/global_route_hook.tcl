# Shard global routing margins

# Take 0.10 off M4 to M6 at global routing, against 0.15 for placement. The
# held outline's placement kept 6 overflows of one track under macro 2 by the
# south port edge (x 77 to 84 um, y 1.7 to 5.7 um) at 0.15, with M4 to M6 at
# 24 to 33% overall; at 0.10 it routed with none.
set_global_routing_layer_adjustment M4-M6 0.10
