# Flat timing, clock and physical target checks

SHELL := /bin/bash
FLAT_DIR := build/flat_checks
FLAT_THREADS ?= $(or $(THREADS),4)

# Final views of both levels. Point them at other views on the command line,
# for example at the development views written by flat-dev-views.
TOP_NETLIST ?= build/tru/8_final.v
SLICE_NETLIST ?= build/tru_slice/8_final.v
TOP_SPEF ?= build/tru/8_final.spef
SLICE_SPEF ?= build/tru_slice/8_final.spef
FUNC_SDC ?= constraints/tru_func.sdc
FLAT_CORNERS ?= ss ff
FLAT_OUT ?= $(FLAT_DIR)/flat
NO_SPEF ?=
SLICE_DB ?= build/tru_slice/8_final.odb
TOP_DB ?= build/tru/8_final.odb

flat_views = --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
  --top-spef $(TOP_SPEF) --slice-spef $(SLICE_SPEF) --sdc $(FUNC_SDC) $(if $(filter 1,$(NO_SPEF)),--no-spef)
flat_run = --corners $(FLAT_CORNERS) --threads $(FLAT_THREADS) --out $(FLAT_OUT)

.PHONY: flat-timing flat-clock check-utilization check-channels check-slvt flat-checks-bad flat-dev-views

flat-timing:
	python3 scripts/flat_timing.py timing $(flat_views) $(flat_run)

flat-clock:
	python3 scripts/flat_timing.py clock $(flat_views) $(flat_run)

check-utilization:
	python3 scripts/targets.py utilization $(SLICE_DB)

check-channels:
	python3 scripts/targets.py channels $(TOP_DB)

check-slvt:
	python3 scripts/targets.py slvt $(SLICE_DB) $(TOP_DB)

# Development views from the slice's clock tree and the top's placement.
# The SPEFs are placement estimates, and the top has no clock tree yet.
DEV_DIR := $(FLAT_DIR)/dev
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad
DEV_LIBS := $(PLATFORM_DIR)/lib/NLDM
flat-dev-views:
	@mkdir -p $(DEV_DIR)
	DATABASE=build/tru_slice/6_cts.odb NETLIST_OUT=$(DEV_DIR)/tru_slice.v SPEF_OUT=$(DEV_DIR)/tru_slice.spef \
	  SDC_FILE=constraints/tru_slice.sdc EXTRA_LIBS="$(DEV_LIBS)/fakeram7_64x256.lib $(DEV_LIBS)/fakeram7_128x64.lib" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing_dev.tcl > $(DEV_DIR)/tru_slice.log 2>&1 \
	  || { tail -20 $(DEV_DIR)/tru_slice.log; exit 1; }
	DATABASE=build/tru/5_place.odb NETLIST_OUT=$(DEV_DIR)/tru.v SPEF_OUT=$(DEV_DIR)/tru.spef \
	  SDC_FILE=constraints/tru.sdc EXTRA_LIBS="$(DEV_LIBS)/fakeram_256x64.lib build/tru_slice/tru_slice_ss.lib" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing_dev.tcl > $(DEV_DIR)/tru.log 2>&1 \
	  || { tail -20 $(DEV_DIR)/tru.log; exit 1; }
	@grep -h "^flat_timing_dev" $(DEV_DIR)/tru_slice.log $(DEV_DIR)/tru.log

# Bad and clean cases. The case's slice has one input and one output,
# which stand for its south ports.
CASE_DIR := $(FLAT_DIR)/cases
case_views = --top-netlist $(CASE_DIR)/$(1)/tru.v --slice-netlist $(CASE_DIR)/$(1)/tru_slice.v \
  --top-spef $(CASE_DIR)/$(1)/tru.spef --slice-spef $(CASE_DIR)/$(1)/tru_slice.spef --out $(CASE_DIR)/$(1)/run \
  --south-ports d_in q_out

# Run case $(1) with command $(2), which must fail and print each line
# pattern in $(3)
define expect_fail
	@echo "== $(1): expected to fail"
	@if $(2) > $(CASE_DIR)/$(1).log 2>&1; then \
	  cat $(CASE_DIR)/$(1).log; echo "flat-checks-bad: $(1) passed, but must fail"; exit 1; fi
	@for pattern in $(3); do \
	  grep -q -E "$$pattern" $(CASE_DIR)/$(1).log || { cat $(CASE_DIR)/$(1).log; \
	    echo "flat-checks-bad: $(1) failed without '$$pattern'"; exit 1; }; \
	  grep -E "$$pattern" $(CASE_DIR)/$(1).log | head -1; done
endef

# Run case $(1) with command $(2), which must pass
define expect_pass
	@echo "== $(1): expected to pass"
	@$(2) > $(CASE_DIR)/$(1).log 2>&1 || { cat $(CASE_DIR)/$(1).log; echo "flat-checks-bad: $(1) failed, but must pass"; exit 1; }
	@tail -1 $(CASE_DIR)/$(1).log
endef

flat-checks-bad:
	@mkdir -p $(CASE_DIR)
	python3 tests/targets/flat_case.py $(CASE_DIR)/faulty
	python3 tests/targets/flat_case.py --clean $(CASE_DIR)/clean
	$(call expect_fail,flat_timing_faulty,python3 scripts/flat_timing.py timing $(call case_views,faulty),\
	  '^FAIL setup ss' '^FAIL hold ss' '^FAIL hold ff' '^flat-timing: FAIL')
	$(call expect_fail,flat_clock_faulty,python3 scripts/flat_timing.py clock $(call case_views,faulty),\
	  '^FAIL insertion ss' '^FAIL skew ss' '^FAIL stage registers ss: .* 1 beyond' '^FAIL stage registers ff: .* 1 beyond' \
	  'stage register late_reg at \+[0-9.]+ ps' '^flat-clock: FAIL')
	$(call expect_fail,flat_clock_one_corner,python3 scripts/flat_timing.py clock $(call case_views,clean) --corners ss,\
	  '^PASS stage registers ss' '^FAIL stage registers ff: no ff session' '^flat-clock: FAIL')
	$(call expect_fail,flat_clock_no_stage,python3 scripts/flat_timing.py clock $(call case_views,clean) \
	  --south-ports 'rsq_*' --out $(CASE_DIR)/clean/run_no_stage,\
	  'no top register is timed to or from' '^FAIL stage registers ss: 0 registers' '^flat-clock: FAIL')
	$(call expect_fail,flat_timing_no_spef_file,python3 scripts/flat_timing.py timing $(call case_views,clean) \
	  --top-spef $(CASE_DIR)/clean/absent.spef,'^FAIL missing: top SPEF' '^flat-timing: FAIL')
	$(call expect_fail,flat_timing_no_slice,python3 scripts/flat_timing.py timing $(call case_views,clean) \
	  --slice-netlist $(CASE_DIR)/clean/tru.v --corners ss,'^FAIL ss session did not complete' '^flat-timing: FAIL')
	$(call expect_pass,flat_timing_clean,python3 scripts/flat_timing.py timing $(call case_views,clean))
	$(call expect_pass,flat_clock_clean,python3 scripts/flat_timing.py clock $(call case_views,clean))
	$(call expect_fail,utilization_overfull,python3 scripts/targets.py utilization --facts tests/targets/slice_overfull.json,\
	  '^FAIL utilization tru_slice' '^utilization: FAIL')
	$(call expect_fail,utilization_no_rows,python3 scripts/targets.py utilization --facts tests/targets/slice_no_rows.json,\
	  '^FAIL no rows' '^utilization: FAIL')
	$(call expect_fail,utilization_no_database,python3 scripts/targets.py utilization $(CASE_DIR)/absent.odb,\
	  '^FAIL database .* is missing' '^utilization: FAIL')
	$(call expect_fail,channels_wide,python3 scripts/targets.py channels --facts tests/targets/top_wide_channels.json,\
	  '^FAIL channel u_slice0 to u_slice1' '^FAIL channel u_slice1 to u_slice2' '^FAIL channel east edge' '^channels: FAIL')
	$(call expect_fail,slvt_heavy,python3 scripts/targets.py slvt --facts tests/targets/slvt_heavy.json,\
	  '^FAIL slvt tru_slice' '^slvt: FAIL')
	@echo "flat-checks-bad: PASS (every check failed on its bad input, and the flat checks passed their clean case)"
