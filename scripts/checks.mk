# Floorplan and scan checks of the placed levels

SHELL := /bin/bash
FLOORPLAN_STAGE ?= 5_place

.PHONY: check-floorplan

check-floorplan: check-floorplan-tru_slice check-floorplan-tru

# Regenerate tests/cases/floorplan_top_*.json with tests/cases/floorplan_cases.py
# after a change of the planned outline in the check.
check-floorplan-%: build/%/$(FLOORPLAN_STAGE).odb scripts/check_floorplan.py
	@mkdir -p build/$*/reports
	set -o pipefail; python3 scripts/check_floorplan.py $* $< --save build/$*/reports/floorplan_facts.json \
	  | tee build/$*/reports/check_floorplan.txt
