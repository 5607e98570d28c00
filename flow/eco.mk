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
# a net with a slew miss has its loads split into groups of at most this many, each behind a new buffer
export TPS_ECO_SPLIT_LOADS = 26
export TPS_ECO_SPLIT_BUFFER = BUFx12_ASAP7_75t_L
# DRT-1231 stops in the ECO's route, each met by removing that pin's net's wires and moving its cell two sites
# east. Pins and cells known ahead go in TPS_ECO_REROUTE_PINS and TPS_ECO_SHIFT_INSTS (flow/eco.tcl); a pin met
# in the route is added to 5_2_route_eco_access.txt and the route step runs again in a new session, up to
# TPS_ECO_ROUTE_RETRIES times (flow/flow.mk).
# Route-12's ECO route stopped with DRT-1231 on the scan-enable pins of these two flops, 47 and about 40 um from
# the nearest cell the ECO changed, as route-6's did on u_ingress.queue_head[77] (eco/route-6.mk). Route-13's
# stopped so on the third, u_score.result_word[16], and routed clean once it had moved (its second try).
export TPS_ECO_REROUTE_PINS = g_lane[0].u_lane.imag_real_low_high[6]$$_DFF_P_/SE u_whiten.ue_recip[2]$$_DFFE_PP_/SE \
  u_score.result_word[16]$$_SDFFCE_PP0P_/SE
export TPS_ECO_SHIFT_INSTS = g_lane[0].u_lane.imag_real_low_high[6]$$_DFF_P_ u_whiten.ue_recip[2]$$_DFFE_PP_ \
  u_score.result_word[16]$$_SDFFCE_PP0P_
export TPS_ECO_ROUTE_RETRIES = 3
# TPS_ECO_ROUTE, the switch of the route step after the threshold swaps, is in flow/flow.mk.
