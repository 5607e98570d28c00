SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -euo pipefail -c

export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF_THREADS ?= 8

.PHONY: test ci model-test unit-test powerup fourstate function cases ci-flow signoff views

# every check that CI runs
test: ci

ci: model-test unit-test powerup fourstate function ci-flow
	@echo "ci: checks done"

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

unit-test:
	for script in tests/unit/*/run.sh; do
	  bash "$$script"
	done

# the top-level bench from random power-up states, whose figures must equal those from zeros
powerup:
	bash tests/powerup/run.sh

fourstate:
	bash scripts/fourstate.sh

function:
	signoff run signoff/tps.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

# the flow through placement and its checks; an own check that fails stands as open only while
# signoff/pending lists it
ci-flow: flow-place
	bash scripts/own_check.sh check_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place TPS_PLACED=$(TPS_PLACED)
	bash scripts/own_check.sh check_floorplan $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan TPS_PLACED=$(TPS_PLACED)
	signoff run signoff/tps.toml -j $(NUM_CORES) --early $(TPS_RESULTS)/$(TPS_PLACED) --out build/signoff_early

# the level from a clean checkout to GDS, then sign-off and the own layout checks; outside CI
# The whole sign-off run starts as soon as the final database exists; the views and the own scripts run beside
# it (a few threads each), and the target waits for the run and prints its last lines.
signoff: flow-place flow-finish
	mkdir -p build/signoff
	signoff run signoff/tps.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/tps > build/signoff/tps.log 2>&1 &
	run=$$!
	status=0
	$(MAKE) --no-print-directory views || status=1
	bash scripts/own_check.sh check_clocks $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl \
	  RUN_LOG_NAME_STEM=check_clocks TPS_DB=$(TPS_RESULTS)/6_final.odb || status=1
	TPS_DB=$(TPS_RESULTS)/6_final.odb bash scripts/own_check.sh check_layout \
	  openroad -exit -threads 2 scripts/check_layout.tcl || status=1
	bash scripts/own_check.sh scan_shift bash scripts/scan_shift.sh $(TPS_RESULTS)/6_final.odb || status=1
	bash scripts/own_check.sh check_idle_power bash scripts/check_idle_power.sh || status=1
	wait $$run || status=1
	tail -40 build/signoff/tps.log
	bash scripts/signoff_verdict.sh build/signoff/tps.log || status=1
	exit $$status

# hand-off views into build/views: GDS, abstract LEF, netlist, SPEF, one Liberty a corner and the SDC of
# each mode, which read the shared files beside them from the folder above
# Each timing view is written in a session of its own (flow/abstract.tcl), without the input drivers.
VIEWS = build/views
views:
	mkdir -p $(VIEWS)
	for corner in slow typical fast; do
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner
	  cp $(TPS_RESULTS)/tps_$$corner.lib $(VIEWS)/tps_$$corner.lib
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/netlist_physical.tcl RUN_LOG_NAME_STEM=netlist_physical
	cp $(TPS_RESULTS)/tps.lef $(TPS_RESULTS)/6_final.gds $(TPS_RESULTS)/6_final.v $(TPS_RESULTS)/6_final_physical.v \
	  $(TPS_RESULTS)/6_final.spef $(VIEWS)/
	mkdir -p $(VIEWS)/constraints
	cp constraints/*.sdc $(VIEWS)/constraints/
	bash scripts/check_views.sh $(VIEWS)

include flow/flow.mk
