# Floorplan and scan checks

SHELL := /bin/bash
FLOORPLAN_STAGE ?= 5_place

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: check-floorplan-cases check-floorplan-tru_slice check-floorplan-tru

# The good case must pass, and the bad case must fail on exactly its planted
# faults. The cases follow the planned outline in the check.
check-floorplan-cases:
	python3 tests/cases/floorplan_cases.py
	python3 scripts/check_floorplan.py tru --facts tests/cases/floorplan_top_good.json
	python3 scripts/check_floorplan.py tru --facts tests/cases/floorplan_top_bad.json --expect-fail

check-floorplan-%: build/%/$(FLOORPLAN_STAGE).odb scripts/check_floorplan.py
	@mkdir -p build/$*/reports
	set -o pipefail; python3 scripts/check_floorplan.py $* $< --save build/$*/reports/floorplan_facts.json \
	  | tee build/$*/reports/check_floorplan.txt
