# Route the changed nets of a metal-only change in the scratch DEF, whose
# other nets are fixed shapes, on the layers that the change may use

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(SCRATCH_DEF)

set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { incr nets }
}
puts "eco route: $nets nets to route on $::env(ECO_BOTTOM_LAYER) to $::env(ECO_TOP_LAYER)"

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_GUIDE) -verbose
# A second call goes on from the first one's wires and clears the few
# knots that it may leave where the spares stand close together.
foreach round {1 2} {
  detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_DRC) -verbose 1
}
write_def $::env(ROUTED_DEF)
