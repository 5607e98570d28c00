route-8: the tree-step fixes for clock slew, port buffers and scan-flop repair, through global routing
=====================================================================================================

Route-8 runs the frozen RTL (commit 8c9aeda) from synthesis with the flow of commit 1ce4a0a, which moves the
fixes that route-7's ECO carried into the tree step (doc/design_review.rst, I9, I10, I12) and splits the ECO in
two passes (I13). It reached detailed routing; the machine was then restarted and its build folder lost, so
the figures below end at global routing and come from the stage logs as read during the run. The release run
(runs/route-9.rst) repeats the same flow from an empty build folder.

What changed against route-6 and route-7
----------------------------------------

- Don't-use list from the tree on (``TPS_DONT_USE_LATE`` in flow/flow.mk): ``SDFH*`` may be resized or swapped
  to another threshold flavour; ``SDFL*`` stays barred. The tree's post-step stops if its repair changes the
  register set.
- Clock leaves (``tps_center_clock_leaves`` in flow/cts_post.tcl): a leaf buffer that drives only register clock
  pins, whose farthest sink is over 35 um away (``TPS_CLOCK_LEAF_REACH_UM``), moves with its dummy load to the
  centre of its sinks' box, before the gated trees are balanced.
- Port buffers (flow/port_buffers.tcl): after the restitch, every output port driven by anything but a buffer
  gets a ``BUFx2_ASAP7_75t_L``.

Figures
-------

=============================== =========================================== ==========================================
stage                           route-8                                     route-5 / route-6 (same RTL)
=============================== =========================================== ==========================================
placement, before repair        -60.884 ps, 444 endpoints                   -60.9 ps, 444 endpoints
placement, after repair         +0.007 ps                                   +0.007 ps
tree: leaves moved              13 of 1,616 (BIST ``clkbuf_4_8..15_0``      none
                                from 52-85 um reach to 2.5-17 um)
tree: output ports buffered     16 (``scan_out``)                           0 (route-7's ECO: 16)
tree: repair (setup)            +14.085 -> +15.05 ps                        -123.1 -> +8.0 ps (route-5)
tree: scan flops resized        361 (size or threshold)                     0 (barred)
tree: hold buffers              13,378 (hold -22.67 ps before)              13,203 (route-5)
register clock slew, SS,        40.7 ps worst                               89.7 ps worst, 23 pins over 50 ps
placement estimate
register set                    25,283 (with 10 ICG), unchanged             unchanged
global routing: repair_design   111 slew pins fixed                         
global routing: setup repair    -53.0 -> +2.975 ps (1,336 resizes, 996 of   -37.3 -> -5.5 ps (route-5)
                                them threshold swaps; 63 buffers; 10
                                clones; 135 pin swaps)
global routing: hold buffers    1,844                                       1,695 (route-6)
global routing report           WNS -8.82 ps, TNS -22.71 ps, 6 endpoints    WNS -7.3 ps, TNS -13.2 ps, 3 endpoints
                                (``u_whiten.u_gram`` ``pair_im_c``); 0
                                hold; 0 slew, cap, fanout
=============================== =========================================== ==========================================

BIST leaf buffers now take input slews near 189 ps and the closed-clock leaf and macro-clock buffers 200 to
214 ps at their inputs; these are buffer inputs, not register clock pins, and lie under the 320 ps electrical
limit.

Placement bar
-------------

The worst placed path still misses the -51 ps bar before repair by 10 ps. It starts at
``u_factor.u_scale.g_operand[1].mantissa[10]`` (an ``SDFHx1`` whose QN drives 10.8 fF, 141.7 ps slew and 114 ps
clock-to-Q) and ends at ``piece_high[30]`` (an LVT ``SDFHx1``, 36.4 ps setup). Scan flops are barred from the
repairs up to the tree, so the launch flop keeps its smallest drive. A trial with ``SDFH*`` resizable in
placement and its repair started in the same session; its result was lost with the build folder.

Runtimes (8 threads, alone on the machine)
------------------------------------------

Synthesis 8 min, floorplan 4, placement 28 (global placement 13): placed 40 minutes after the start. Tree
33 min (post-step 1,582 s, its repair 898 to 912 s). Global routing 56 min (pin access 550 s, setup repair
2,110 s).
