# Daphnis-TRU build

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all help ci check-floorplan-cases ci-top-early signoff
all: place

help:
	@echo "make bench      run the testbench on RTL (Verilator)"
	@echo "make model      run the protocol models (Murphi, outside CI)"
	@echo "make synth      synthesize both levels"
	@echo "make place      take both levels through placement"
	@echo "make signoff    both levels to GDS, whole sign-off and own checks (hours)"
	@echo "make ci         what CI runs"

# Everything that CI checks, with a closing count of passed and failed steps
ci:
	bash scripts/ci.sh

# Both levels from a clean checkout to GDS, their whole sign-off, and the
# project's own checks, with a summary in build/signoff/summary.txt
signoff:
	bash scripts/signoff.sh

# The floorplan check passes its good case and catches every fault of its bad one
check-floorplan-cases:
	python3 scripts/check_floorplan.py tru --facts tests/cases/floorplan_top_good.json
	python3 scripts/check_floorplan.py tru --facts tests/cases/floorplan_top_bad.json --expect-fail

# The top's netlist and its early sign-off
ci-top-early: build/tru/1_synth.v
	signoff run signoff/tru.toml --early build/tru/1_synth.v --out build/signoff/tru.early

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include scripts/flat_checks.mk
include scripts/sim_checks.mk
include eco/eco.mk
include flow/handoff.mk
