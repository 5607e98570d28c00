route-7: the ECO's sizing and routing step on route-6's routed database, and route-6's whole sign-off run
=======================================================================================================

Route-7 starts from route-6's routed database (``5_2_route_routed.odb`` and its extracted parasitics, in
build/flow_e8) and runs the post-route ECO with its route step (``TPS_ECO_ROUTE=1``), with the fixes for the
three rows that route-6's sign-off left open besides setup: the ``scan_out`` port buffers, the BIST clock's
leaf slew and the scan-enable slew. While it ran, the whole sign-off run went over route-6's final database
(the swap-only ECO of commit c0cea2f), and the release run from a clean checkout began (``make signoff`` in a
clone of commit 2dd3090 with its own build folder).

The ECO's additions
-------------------

- Port buffers: every output port driven by anything but a buffer gets a ``BUFx2_ASAP7_75t_L`` beside its
  driver, the master that buffers the other outputs. All 16 ``scan_out`` ports got one.
- Clock leaves: the driver of each register clock pin over 60 ps of slew at the slow corner moves to the
  centre of its sinks. Sign-off's 19 pins (74.4 ps at TT, 78.9 ps at SS) hang on four leaf buffers of the
  gated BIST clock that the tree had put at one spot, at the east end of their sinks::

      tps eco: clock leaf clkbuf_4_13_0_bist_clk (7 sinks) moves from 136.08 64.26 um to 82.087 79.341 um
      tps eco: clock leaf clkbuf_4_14_0_bist_clk (7 sinks) moves from 135.918 63.72 um to 78.963 78.84 um
      tps eco: clock leaf clkbuf_4_12_0_bist_clk (5 sinks) moves from 136.026 64.8 um to 84.639 76.95 um
      tps eco: clock leaf clkbuf_4_15_0_bist_clk (8 sinks) moves from 135.918 65.07 um to 78.279 79.211 um

- New, resized and moved cells keep a free site on each side through legalization.
- The repair, as in route-6's tries: 1 slew buffer on the ``u_report`` scan-enable net, 5 setup buffers, 1
  threshold swap and 3 pin swaps, +5.4 ps of setup by the resizer's estimate.

Tries
-----

============ ========== ================================================================================
try          commit     end
============ ========== ================================================================================
1            2dd3090    The global router crashed (signal 11 in ``GlobalRouter::updateNetPins``) at the
                        end of its incremental window, with the port buffers, the clock moves and the
                        repair in that one window. A test session with only the clock moves, and another
                        with only two port buffers, each ran their window to its end.
2            9b3ce26    The port buffers and clock moves got a window of their own before the repair's;
                        both windows ended (also in a test session that stopped before detailed routing).
                        Detailed routing stopped at 50% of its first pass, 26 minutes in, with DRT-1231 on
                        ``u_ingress.queue_head[77]/SE``, the same pin as route-6's two tries, although this
                        time that pin's net had lost its wires (``TPS_ECO_REROUTE_PINS``). The router's
                        source raises the error when none of a pin's access points lies in the window
                        being routed; with or without wires the pin hits it, so the flop's place decides.
3            79d391b    The flop moves two sites east (``TPS_ECO_SHIFT_INSTS``). Detailed routing at 4
                        threads, beside the whole sign-off run, passed that window with no error.
============ ========== ================================================================================

Whole sign-off run on route-6's final database
----------------------------------------------

``signoff run signoff/tps.toml -D work=build/flow_a4 -j 8 --record`` on route-6's final database (build/flow_a4,
the swap-only ECO of commit c0cea2f, whose DRC and LVS passed in parts) is the first whole run since route-3.
The run took 9,585 s at 8 jobs, beside the ECO's detailed routing and the release run's tree and global
routing (up to 29 GB in swap). It wrote its figures to runs/signoff.csv. Its last lines::

    OPEN  electrical   20 of 25 items passed, 5373 s
    OPEN  slack        69 of 72 items passed, 5401 s
    OPEN  clocks       16 of 20 items passed, 8621 s
    PASS  routing      1 of 1 items passed, 9585 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tps:record: remove the row
    SIGNOFF FAIL tps (not signed off): 25 passed; failed: record; open: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

The only failure is the project's own row for the missing whole run, which the run itself closed; the row is
removed (commit 544fc4d). Every other check passes: lock, size, design, structure, bench, coverage, grid, equiv,
mutants, gatesim, placement, rtl, drc, lvs, crossings, power, macros, parasitics, corners, ir, exceptions, sdc,
constrained, routing and goals. The three open checks carry the figures that the parts had given: setup
-1.8 ps on 2 endpoints (``setup_slack_ns`` -0.001813), hold +4.3 ps, 5 slew pins at FF up to 1.3 ps over, the 16
unbuffered ``scan_out`` ports, and 19 register clock pins over 60 ps at TT (74.4 ps). Power over the busy
window reads 216.5 mW, the wire length 1.006 m.

Release run, first part
-----------------------

``make signoff`` started at 01:23 UTC in a fresh clone of commit 2dd3090 whose build folder was empty, beside
the ECO and the whole run. Each stage ran under ``scripts/stage.sh``: synthesis and placement done at 02:49,
the tree at 04:15 (1 h 26 min), global routing at 06:07 (1 h 52 min, 70 minutes of it in ``repair_timing``).
The figures repeat route-6's: -60.9 ps after placement before the flow's repair (444 endpoints), and 1,695
hold buffers and 1.30 m of global routes at global routing. Detailed routing had started when this was
recorded; the stamps let the next session resume the run at the first stage whose inputs changed.

The ECO's detailed route (try 3) finished its first pass in 1 h 32 min at 4 threads (peak 36.1 GB) and was
half through its second when this was recorded.
