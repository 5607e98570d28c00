Layout checks
=============

The sign-off command judges timing, placement, routing, power and IR drop,
but several of the specification's layout targets are not among its limits:
the clock skew, the arrival at the port registers, the starting utilization,
the SLVT share, the scan chains and the idle power. Three scripts measure
these on a database of the flow. Each prints its figures against their
limits and ends with a line ``NAME: PASS`` or ``NAME: FAIL``, and exits with
status 1 on a failure. A script that cannot run (a missing database, report
or figure) fails in the same way.

Each script reads the final database,
``build/flow/results/asap7/tps/base/6_final.odb``, unless ``TPS_DB`` names
another one.

Clock tree
----------

``scripts/check_clocks.tcl`` measures the clock skew over all registers and
the clock arrival at the registers on the ingress and egress paths.

The database is timed at the slow and fast corners with the flow's Liberty
lists. The flow SDC is read with ``::clock_tree_built`` set, so that clocks
are propagated and port delays count from the mean clock arrival. Parasitics
come from the SPEF beside the database when there is one. Otherwise they are
estimated from placement, with clock wires on M5 as in the clock tree step,
and the figures are then estimates.

A register's latency is taken midway between the early and late arrival of
its active clock edge, as the SDC's mean-arrival helper takes it. Macros and
clock gates are not counted as registers. A port register is one whose data
pin is reached from an ``in_`` or ``out_`` input, or whose output reaches an
``in_`` or ``out_`` output, through any logic. The script also fails when a
leaf clock net drives more than 200 register clock pins, because the
database then has no clock tree and the figures are those of bare nets.

============================================ ==================
Figure, at each corner                       Limit
============================================ ==================
Clock skew, latest less earliest register    80 ps
Port register arrival from the mean arrival  40 ps
============================================ ==================

The 40 ps port limit is the plan's margin inside the 5% of the period that
the sign-off command allows. The earliest and latest registers and the port
registers farthest from the mean are listed. The script runs through the
flow's ``run`` target, which sets the corners and Liberty lists::

    make -f $FLOW_HOME/Makefile FLOW_HOME=$FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME=$PWD/build/metrics NUM_CORES=2 run RUN_SCRIPT=$PWD/scripts/check_clocks.tcl \
        RUN_LOG_NAME_STEM=check_clocks TPS_DB=$PWD/build/flow/results/asap7/tps/base/6_final.odb

Utilization, Vt mix and scan
----------------------------

``scripts/check_layout.tcl`` reads the database alone and needs no Liberty::

    TPS_DB=build/flow/results/asap7/tps/base/6_final.odb openroad -exit -threads 2 scripts/check_layout.tcl

Utilization is given two ways, on the floorplan database ``2_floorplan.odb``
beside the checked one (or ``TPS_START_DB``) and on the checked database
itself. Standard-cell area leaves out tap, fill and decap cells.

* Standard cells over the core area less the macros.
* Standard cells and macros over the core area. The core is sized on this
  one, so the starting figure is held to 54% within one point. The final
  figure is printed and not judged.

The SLVT share counts cells of the ``_SL`` flavour against all standard
cells, by count and by area, with a limit of 25% on each.

Each scan chain is traced from its ``scan_in`` port along the nets of the
database, from one QN output to the next SI pin, through any buffers and
inverters that repair has added, until it reaches a ``scan_out`` port. A link
that reaches no SI pin or more than one breaks the chain. The script fails
when a chain is broken or visits a flop twice, when a scan flop is on no
chain, when a flop without scan remains, when there are more than 16 chains,
or when the longest chain is more than 10% longer than the shortest.

Idle power
----------

``scripts/check_idle_power.sh`` holds the standard-cell power with no SRS
traffic to at most 15% of the power at full load. It runs the sign-off
power check twice on the final netlist, once over the busy window and once
over the idle window of the workload run::

    scripts/check_idle_power.sh

The windows are the FIGURE lines ``busy_start_ns``, ``busy_end_ns``,
``idle_start_ns`` and ``idle_end_ns`` that the workload prints. The script
passes them to the ``[power]`` window keys through the ``[vars]`` entries
``power_from`` and ``power_to``, and the runs write to
``build/idle_power/busy`` and ``build/idle_power/idle``. Standard-cell power
is ``power_mw`` less ``macro_power_mw`` from each run's ``report.json``. The
macro figure rests on the fixed per-macro power of the sign-off
configuration and on typical-only Liberty rather than on the workload, so
each run's own macro figure is taken out before the two are compared.

Further arguments, such as other ``-D`` entries, go to both sign-off runs, and ``TPS_JOBS`` sets their core count
(2 by default). ``--reuse`` reads the last pair of reports again without
running.
