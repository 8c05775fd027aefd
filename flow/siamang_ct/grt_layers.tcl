# Top global routing resources over the stash's key compare

# The detailed route of top-grt-07's database (top-route-08) spent its
# later passes on one patch at x 70 to 90 um, y 80 to 95 um: all 255
# violations of its tenth pass lay there, over the stash's key compare
# (XOR2x2, AO221 and OR4 cells crossed by the stash key broadcast) and the
# roots of the eight entry key clock trees, where M2 and M3 carried the
# most global route guides of the column. Every cell pin of ASAP7 is on
# M1 and is reached from M2, so take half of M2 and M3 off the global
# router there, and leave the platform's 0.25 elsewhere: half of M2 over
# the whole top left one overflow at a strip mouth and 13% more wire.
#
# Only the reroute step's full route, whose guides the detailed router
# takes, uses it. The first route fills the patch's halved layers, and the
# repair hook's incremental routes then took nets with a pin in the patch
# hundreds of microns round it (745 um of guides for a net of two pins,
# top-grt-09); the ECO stage's few edited nets route without it.
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M2 M3} {
  set_global_routing_region_adjustment {60 75 100 100} -layer $layer -adjustment 0.5
}
