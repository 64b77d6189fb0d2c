# Procedures of the metal ECO stage that use laypnr's own commands, beside
# those of every stage.
source tools/layout.tcl

# nets that the router may route only on the given layers, such as those an
# ECO reroutes under masks it must leave as they are
proc limit_net_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}
