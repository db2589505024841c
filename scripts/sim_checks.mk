# Scan shift and four-state checks of both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_CHECKS_DIR := build/sim_checks

# Netlists under test. The four-state netlists are simulated only where
# Icarus cannot compile the level's RTL.
SCAN_NETLIST_tru_slice ?= build/tru_slice/8_final.v
SCAN_NETLIST_tru ?= build/tru/8_final.v
FOUR_STATE_NETLIST_tru_slice ?= build/tru_slice/1_synth.v
FOUR_STATE_NETLIST_tru ?= build/tru/1_synth.v

# Cell models from the typical Liberty of the three threshold voltages
SIM_CELLS := $(SIM_CHECKS_DIR)/cells.v
SIM_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
SIM_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: scan-shift-tru_slice scan-shift-tru scan-shift-bad four-state-tru_slice four-state-tru four-state-bad

$(SIM_CELLS): scripts/scan_shift_cells.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift_cells.py --liberty $(SIM_CELL_LIBS) --lef $(SIM_CELL_LEFS) --out $@.tmp
	mv $@.tmp $@

# The netlists are not prerequisites, so that a missing one fails the
# check instead of starting the flow.
scan-shift-tru_slice: $(SIM_CELLS)
	bash scripts/scan_shift.sh tru_slice $(SIM_CHECKS_DIR)/scan_tru_slice $(SIM_CELLS) $(SCAN_NETLIST_tru_slice)

# The top's chains run through the slice netlist in each slice instance
scan-shift-tru: $(SIM_CELLS)
	bash scripts/scan_shift.sh tru $(SIM_CHECKS_DIR)/scan_tru $(SIM_CELLS) $(SCAN_NETLIST_tru) \
	  $(SCAN_NETLIST_tru_slice)

scan-shift-bad: $(SIM_CELLS)
	bash scripts/scan_shift_bad.sh $(SIM_CHECKS_DIR)/scan_bad $(SIM_CELLS) $(SCAN_NETLIST_tru_slice)

four-state-tru_slice: $(SIM_CELLS)
	bash scripts/four_state.sh tru_slice $(SIM_CHECKS_DIR)/four_state_tru_slice $(SIM_CELLS) \
	  $(FOUR_STATE_NETLIST_tru_slice)

# The top's slices from the slice's synthesized netlist: Icarus cannot
# compile the slot tracker's RTL (an enumerated state set from a
# conditional expression, rtl/tru_slot_tracker.sv)
four-state-tru: $(SIM_CELLS)
	BLOCK_NETLISTS="$(FOUR_STATE_NETLIST_tru_slice)" bash scripts/four_state.sh tru $(SIM_CHECKS_DIR)/four_state_tru \
	  $(SIM_CELLS) $(FOUR_STATE_NETLIST_tru)

four-state-bad: $(SIM_CELLS)
	bash scripts/four_state_bad.sh $(SIM_CHECKS_DIR)/four_state_bad $(SIM_CELLS) \
	  $(FOUR_STATE_NETLIST_tru_slice) $(FOUR_STATE_NETLIST_tru)

# Netlists of earlier stages, to run the checks before 8_final.v exists:
# make scan-shift-netlists, then pass them as SCAN_NETLIST_tru_slice and
# SCAN_NETLIST_tru
SCAN_EARLY_DB_tru_slice ?= build/tru_slice/6_cts.odb
SCAN_EARLY_DB_tru ?= build/tru/5_place.odb

.PHONY: scan-shift-netlists
scan-shift-netlists: $(SIM_CHECKS_DIR)/netlists/tru_slice.v $(SIM_CHECKS_DIR)/netlists/tru.v

$(SIM_CHECKS_DIR)/netlists/%.v: scripts/scan_shift_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_EARLY_DB_$*) SCAN_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(or $(THREADS),4) \
	  -log $(@D)/$*.log $< > /dev/null

# The staging merge against the frozen RTL, and a bad merge that must fail
.PHONY: staging-equiv
staging-equiv:
	scripts/staging_equiv.sh 8cf133e rtl/tru_staging.sv
	sed 's/: read_data1\[64\*lane +: 64\];/: read_data0[64*lane +: 64];/' rtl/tru_staging.sv > build/staging_bad.sv
	! scripts/staging_equiv.sh 8cf133e build/staging_bad.sv
