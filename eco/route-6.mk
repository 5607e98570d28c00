# Settings of the ECO route step of run route-6 (runs/route-6.rst), which stopped three times with DRT-1231 on
# this flop's scan-enable pin. The flow does not include this file: flow/eco.mk carries the same two lines up to
# commit 6ad5e74, where they run. Given on make's command line of flow-eco, they apply to another database too.
export TPS_ECO_REROUTE_PINS = u_ingress.queue_head[77]$$_DFFE_PP_/SE
export TPS_ECO_SHIFT_INSTS = u_ingress.queue_head[77]$$_DFFE_PP_
