# LAYERS
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry power alone. The demand is vertical, between the context
# row and the lanes. At 0.2 on every layer the router needed 33 rounds (85 minutes); with 0.1 on M3 and M5 it needed 10.
# The tree stage's trial route and the groute stage's route both read this file.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1

# CLOCK WIRE RULES
# The tree's double-spacing rules are taken off. Under congestion the router strips them a few nets a round, which kept
# it from converging, so the clock nets route at the default width and spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
