# settings of the post-route ECO (flow/eco.tcl), read through flow/config.mk
# post-route threshold swaps aim at this margin over the extracted slack
export TPS_ECO_SETUP_MARGIN = 5
# The ECO mends hold misses only: the route's margin of 20 ps would buffer every scan input under it again.
export TPS_ECO_HOLD_MARGIN = 0
# cells this close to a new, moved or resized cell have their nets routed again in the ECO
export TPS_ECO_NEIGHBOUR_UM = 1.0
# The master of the port buffers (TPS_PORT_BUFFER) comes from flow/flow.mk, which the tree's post-step reads too.
# the specification's clock slew limit (60 ps at TT), held at the slow corner, where it reads higher
export TPS_ECO_CLOCK_SLEW_PS = 60
# pins whose nets lose their wires in the ECO's route: route-6's ECO stopped on this one twice with DRT-1231
export TPS_ECO_REROUTE_PINS = u_ingress.queue_head[77]$$_DFFE_PP_/SE
# cells that move two sites aside in the ECO: the third DRT-1231 on that pin came with its net's wires removed
export TPS_ECO_SHIFT_INSTS = u_ingress.queue_head[77]$$_DFFE_PP_
# further DRT-1231 stops, each met by removing that pin's net's wires
export TPS_ECO_ROUTE_RETRIES = 3
# TPS_ECO_ROUTE, the switch of the route step after the threshold swaps, is in flow/flow.mk.
