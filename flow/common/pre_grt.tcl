# Routing layers before global route

# Route clock nets on CLOCK_ROUTING_LAYERS where a level sets them, and
# otherwise from the platform's lowest clock layer (M4) up to the top
# signal layer. The clock tree is built on estimates of the upper layers;
# routed on M2 to M5 like signals, the partition's long root wires came out
# up to 2.4 times more resistive than estimated, and its gated lane trees
# ended about 70 ps after the register tree (run 006, global route).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
} else {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Repair setup after global route, then hold with a cap on the iterations.
# Hold repair on the global-route estimates once stalled on the partition at
# one endpoint for hundreds of iterations, while its banks were clocked from
# a loaded leaf. The cap ends such a stall, and the ECO stage repairs what is
# left on extracted wires. Each miss repaired here is one buffer fewer to
# route into a finished layout.
proc ::repair_timing_helper { args } {
  set setup_extra {}
  if {[info exists ::env(SETUP_SLACK_MARGIN)]} { lappend setup_extra -setup_margin $::env(SETUP_SLACK_MARGIN) }
  log_cmd repair_timing -setup {*}$setup_extra -repair_tns 100 {*}$args -verbose
  set hold_extra {}
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} { lappend hold_extra -hold_margin $::env(HOLD_SLACK_MARGIN) }
  log_cmd repair_timing -hold {*}$hold_extra -max_iterations 1000 {*}$args -verbose
}
