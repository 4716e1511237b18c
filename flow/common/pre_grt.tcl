# Routing layers before global route

# Route clock nets on CLOCK_ROUTING_LAYERS where a level sets them, and on
# the signal layers otherwise
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}

# Repair only setup after global route. Hold is repaired after the tree and
# again by the ECO stage on extracted wires, because hold repair on the
# global-route estimates stalled on the partition twice at the same
# endpoint with 1,285 endpoints still open.
proc ::repair_timing_helper { args } {
  set extra {}
  if {[info exists ::env(SETUP_SLACK_MARGIN)]} { lappend extra -setup_margin $::env(SETUP_SLACK_MARGIN) }
  log_cmd repair_timing -setup {*}$extra -repair_tns 100 {*}$args -verbose
}
