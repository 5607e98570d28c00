FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TPS_WORK ?= $(CURDIR)/build/flow
TPS_PLACED ?= 3_6_place_repair_timing.odb
TPS_RESULTS = $(TPS_WORK)/results/asap7/tps/base

# The platform sets DONT_USE_CELLS itself, so the list is given here in full. DFFHQx4 has no scan twin.
TPS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(TPS_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TPS_DONT_USE)'

.PHONY: flow-synth flow-place flow-cts flow-finish flow-report flow-check flow-ci cell-count

flow-synth:
	$(ORFS) synth

# placement, then the flow's setup repair on the placed database (3_6), which the checks read
flow-place:
	$(ORFS) place
	$(ORFS) do-3_6_place_repair_timing

flow-cts:
	$(ORFS) cts

# clock tree, routing, fill, final report and GDS from the placed database in TPS_WORK, without remaking
# the stages before it
flow-finish:
	$(ORFS) do-cts
	$(ORFS) do-route
	$(ORFS) do-finish
	$(ORFS) do-gds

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
