FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TPS_WORK ?= $(CURDIR)/build/flow
TPS_PLACED ?= 3_6_place_repair_timing.odb
# the design's configuration and results; another design's (a small one, to try a script) may be given
TPS_DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
TPS_NICKNAME ?= tps
TPS_RESULTS = $(TPS_WORK)/results/asap7/$(TPS_NICKNAME)/base
TPS_LOGS = $(TPS_WORK)/logs/asap7/$(TPS_NICKNAME)/base
# the ECO's settings, for the route step's retries
include flow/eco.mk

# The platform sets DONT_USE_CELLS itself, so the list is given here in full. DFFHQx4 has no scan twin.
TPS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(TPS_DESIGN_CONFIG) WORK_HOME=$(TPS_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TPS_DONT_USE)'

# From the tree on, the resizer may resize the positive-edge scan flops (SDFH) too, to another drive or threshold
# flavour of the same function; SDFL, which clocks on the falling edge, stays barred. Route-6's last two setup
# misses ended on LVT scan flops behind SLVT logic, which the repairs could not touch while SDF* was barred,
# and only the post-route ECO's own swap reached them (-6.1 to -1.8 ps).
TPS_DONT_USE_LATE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
# the master of the output port buffers that the tree's post-step and the ECO add (flow/port_buffers.tcl)
TPS_PORT_BUFFER = BUFx2_ASAP7_75t_L
# A register leaf buffer of the tree with a sink further than this moves to the centre of its sinks
# (cts_post.tcl); the tree clusters sinks within 30 um. On route-11 the 7 register clock pins over 60 ps at the
# slow corner hung on one leaf of 16 sinks that reached 29.1 um, which the former reach of 35 um left in place.
TPS_CLOCK_LEAF_REACH_UM = 25
ORFS_LATE = $(ORFS) DONT_USE_CELLS='$(TPS_DONT_USE_LATE)' TPS_PORT_BUFFER=$(TPS_PORT_BUFFER) \
  TPS_CLOCK_LEAF_REACH_UM=$(TPS_CLOCK_LEAF_REACH_UM)

.PHONY: flow-synth flow-place flow-place-run flow-cts flow-finish flow-final flow-eco flow-eco-hold flow-detail-route flow-report \
  flow-check flow-ci cell-count

# stages with stamps (scripts/stage.sh): each runs again only when its inputs, or the stage before it, changed
TPS_STAMPS = $(TPS_WORK)/stamps
STAGE = bash $(CURDIR)/scripts/stage.sh $(TPS_STAMPS)
TPS_SYNTH_INPUTS = design.json rtl flow/config.mk flow/flow.sdc constraints/tps_at_speed.sdc \
  constraints/tps_environment.sdc flow/synth_keep.tcl
TPS_PLACE_INPUTS = flow/floorplan_size.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl \
  flow/pins.tcl flow/scan_stitch.tcl flow/resize_post.tcl
TPS_CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_trim.tcl flow/scan_restitch.tcl flow/port_buffers.tcl
TPS_ROUTE_INPUTS = scripts/ensure_swap.sh
TPS_ECO_INPUTS = flow/eco.mk flow/eco.tcl flow/eco_extract.tcl flow/port_buffers.tcl
TPS_ECO_HOLD_INPUTS = flow/eco_hold.tcl
TPS_FINAL_INPUTS = flow/final_pre.tcl
SUBMAKE = $(MAKE) --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES) TPS_ROUTE_THREADS=$(TPS_ROUTE_THREADS) \
  TPS_WORK=$(TPS_WORK)

# synthesis, placement and the flow's setup repair on the placed database (3_6), which the checks and the tree
# read
flow-place:
	$(STAGE) synth - '$(TPS_SYNTH_INPUTS)' -- $(SUBMAKE) flow-synth
	$(STAGE) place synth '$(TPS_PLACE_INPUTS)' -- $(SUBMAKE) flow-place-run

flow-synth:
	$(ORFS) clean_synth
	$(ORFS) synth

flow-place-run:
	$(ORFS) do-floorplan
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(TPS_RESULTS)/3_6_place_repair_timing.odb $(TPS_RESULTS)/3_place.odb

flow-cts:
	$(ORFS_LATE) cts

# clock tree, routing, the ECO, fill, final report and GDS from the placed database in TPS_WORK
flow-finish:
	$(STAGE) cts place '$(TPS_CTS_INPUTS)' -- $(ORFS_LATE) do-cts
	$(STAGE) grt cts '' -- $(ORFS_LATE) do-5_1_grt
	$(STAGE) route grt '$(TPS_ROUTE_INPUTS)' -- $(SUBMAKE) flow-detail-route
	$(STAGE) eco route '$(TPS_ECO_INPUTS)' -- $(SUBMAKE) TPS_ECO_ROUTE=$(TPS_ECO_ROUTE) flow-eco
	$(STAGE) ecohold eco '$(TPS_ECO_HOLD_INPUTS)' -- $(SUBMAKE) flow-eco-hold
	$(STAGE) final ecohold '$(TPS_FINAL_INPUTS)' -- $(SUBMAKE) flow-final

# fill, the final report and the GDS from the ECO's database (5_2_route)
flow-final:
	$(ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_LATE) do-finish
	$(ORFS_LATE) do-gds

# detailed routing, alone on the machine, with swap space beside memory when the machine is short of it
# At 14 threads the router kept up to 10 GB in swap beside 48 GB of memory and took 2 h 10 min, against
# 1 h 30 min at 8 threads with 3.5 GB in swap (runs route-6 and route-4).
TPS_ROUTE_MEMORY_GIB ?= 100
TPS_ROUTE_THREADS ?= 8
flow-detail-route:
	bash scripts/ensure_swap.sh $(TPS_ROUTE_MEMORY_GIB)
	LD_PRELOAD=$(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2) $(ORFS_LATE) NUM_CORES=$(TPS_ROUTE_THREADS) do-5_2_route
	cp $(TPS_RESULTS)/5_2_route.odb $(TPS_RESULTS)/5_2_route_routed.odb

# post-route ECO (5_2_route_routed to 5_2_route), in two passes at most. The first swaps threshold flavours on the
# extracted database, which keeps every wire; the second, with sizing, buffering and an incremental detailed
# route, runs only if the first leaves a class open (5_2_route_eco_open.txt) and TPS_ECO_ROUTE allows it:
# 1 runs it for any open class, 0 never, and auto (the default) for any class but register clock pins over
# TPS_ECO_CLOCK_SLEW_PS at the slow corner alone, which sign-off judges at the typical corner. The route step
# routes the whole die again (1.5 h or more on route-6, however few nets it touched), and on route-11's
# database it stopped once with signal 11 in the router's design read after a clock leaf move and ran on the
# second try. A DRT-1231 stop adds its pin to 5_2_route_eco_access.txt and the step runs again in a new session,
# up to TPS_ECO_ROUTE_RETRIES times (flow/eco.tcl). When it does not run, the swapped database goes on and the open classes are printed for
# sign-off to judge. When it runs and stops, the same happens and 5_2_route_eco_stopped.txt lists them.
# The route step runs with the system's allocator: with jemalloc preloaded, as detailed routing has it, it stopped
# with signal 11 in jemalloc's free on route-12's swapped database twice in the same place, right after the
# resizer's threshold swap, and without it ran on.
TPS_ECO_ROUTE ?= auto
flow-eco:
	bash scripts/ensure_swap.sh $(TPS_ROUTE_MEMORY_GIB)
	rm -f $(TPS_RESULTS)/5_2_route_eco_open.txt $(TPS_RESULTS)/5_2_route_eco_stopped.txt \
	  $(TPS_RESULTS)/5_2_route_eco_access.txt
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco_swaps TPS_ECO_ROUTE=0
	if [ ! -s $(TPS_RESULTS)/5_2_route_eco_open.txt ]; then \
	  echo "flow-eco: nothing open after the threshold swaps, so no route step"; \
	elif [ "$(TPS_ECO_ROUTE)" != 1 ] && [ "$(TPS_ECO_ROUTE)" != auto ]; then \
	  echo "flow-eco: open after the threshold swaps, route step off (TPS_ECO_ROUTE=$(TPS_ECO_ROUTE)):"; \
	  cat $(TPS_RESULTS)/5_2_route_eco_open.txt; \
	elif [ "$(TPS_ECO_ROUTE)" = auto ] && ! grep -qv '^register clock pins over ' $(TPS_RESULTS)/5_2_route_eco_open.txt; then \
	  echo "flow-eco: only register clock pins open after the threshold swaps, route step off (TPS_ECO_ROUTE=auto):"; \
	  cat $(TPS_RESULTS)/5_2_route_eco_open.txt; \
	else \
	  echo "flow-eco: open after the threshold swaps, so the route step runs:"; \
	  cat $(TPS_RESULTS)/5_2_route_eco_open.txt; \
	  cp $(TPS_RESULTS)/5_2_route.odb $(TPS_RESULTS)/5_2_route_swapped.odb && \
	  cp $(TPS_RESULTS)/5_2_route_eco_after.spef $(TPS_RESULTS)/5_2_route_eco_swapped.spef && \
	  try=0; routed=0; \
	  while :; do \
	    pins=$$(cat $(TPS_RESULTS)/5_2_route_eco_access.txt 2>/dev/null | wc -l); \
	    if $(ORFS_LATE) NUM_CORES=$(TPS_ROUTE_THREADS) \
	      run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco TPS_ECO_ROUTE=1 \
	      TPS_ECO_INPUT=5_2_route_swapped.odb TPS_ECO_SPEF=5_2_route_eco_swapped.spef; then \
	      routed=1; break; \
	    fi; \
	    try=$$((try + 1)); \
	    if [ $$(cat $(TPS_RESULTS)/5_2_route_eco_access.txt 2>/dev/null | wc -l) -le $$pins ] \
	      || [ $$try -gt $(TPS_ECO_ROUTE_RETRIES) ]; then \
	      break; \
	    fi; \
	    cp $(TPS_LOGS)/5_2_route_eco.log $(TPS_LOGS)/5_2_route_eco_try$$try.log; \
	    echo "flow-eco: the route step stopped with DRT-1231 on $$(tail -1 $(TPS_RESULTS)/5_2_route_eco_access.txt); it runs again (try $$try of $(TPS_ECO_ROUTE_RETRIES))"; \
	  done; \
	  if [ $$routed = 0 ]; then \
	    echo "flow-eco: FAIL the route step stopped (5_2_route_eco.log), so the swapped database goes on with"; \
	    echo "flow-eco: these open for sign-off to judge:"; \
	    cat $(TPS_RESULTS)/5_2_route_eco_open.txt; \
	    cp $(TPS_RESULTS)/5_2_route_swapped.odb $(TPS_RESULTS)/5_2_route.odb; \
	    cp $(TPS_RESULTS)/5_2_route_eco_open.txt $(TPS_RESULTS)/5_2_route_eco_stopped.txt; \
	  fi; \
	fi
	cp $(TPS_RESULTS)/5_2_route.odb $(TPS_RESULTS)/5_2_route_eco.odb

# hold swaps on the ECO's database (5_2_route_eco to 5_2_route, flow/eco_hold.tcl): cells on paths under the
# margin of hold slack move to a slower threshold flavour where their setup slack is over the floor
TPS_ECO_HOLD_SWAP_MARGIN_PS = 2
TPS_ECO_HOLD_SWAP_SETUP_PS = 100
flow-eco-hold:
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_route_eco_hold \
	  TPS_ECO_HOLD_SWAP_MARGIN_PS=$(TPS_ECO_HOLD_SWAP_MARGIN_PS) TPS_ECO_HOLD_SWAP_SETUP_PS=$(TPS_ECO_HOLD_SWAP_SETUP_PS)

# slack and the worst paths into each unit after placement repair
flow-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_3_4

# legality, grid and flow constraints, then the floorplan and scan targets, then sign-off's early checks
flow-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place TPS_PLACED=$(TPS_PLACED)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  TPS_PLACED=$(TPS_PLACED)
	signoff run signoff/tps.toml -j $(NUM_CORES) --early $(TPS_RESULTS)/$(TPS_PLACED) --out build/signoff_early

flow-ci: flow-place
	$(MAKE) -f flow/flow.mk flow-check

cell-count:
	TMPDIR=/tmp python3 scripts/cell_count.py
