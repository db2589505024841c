# Physical flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR := $(CURDIR)/flow
CLOCK_PERIOD ?= 943
OPENROAD ?= openroad
YOSYS ?= yosys
export PLATFORM_DIR FLOW_DIR CLOCK_PERIOD

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Sources, with the clock gate wrapper mapped to the library cell
RTL_FILES := rtl/tru_pkg.sv \
  $(filter-out rtl/tru_pkg.sv rtl/tru_clock_gate.sv,$(wildcard rtl/*.sv)) \
  flow/cells/tru_clock_gate.sv

# The slice elaborates its own units only, so that a change to a unit of
# the top alone leaves the slice's results standing
RTL_FILES_tru_slice := rtl/tru_pkg.sv rtl/tru_slice.sv rtl/tru_descriptor_store.sv \
  rtl/tru_fallback_issue.sv rtl/tru_feedback.sv rtl/tru_tile_index.sv rtl/tru_register_write.sv \
  rtl/tru_return_fifo.sv rtl/tru_return_pipe.sv rtl/tru_lod_decision.sv rtl/tru_slot_tracker.sv \
  rtl/tru_staging.sv rtl/tru_sram_128x64.sv rtl/tru_sram_64x256.sv flow/cells/tru_clock_gate.sv
RTL_FILES_tru := $(RTL_FILES)

# Macros and kept modules of each level
MACROS_tru_slice := fakeram7_64x256 fakeram7_128x64
KEEP_INSTANCES_tru_slice := u_lod_decision
KEEP_INSTANCES_tru := u_slice_reset0 u_slice_reset1 u_slice_reset2 u_slice_reset3
MACRO_LIBS_tru_slice := $(foreach m,$(MACROS_tru_slice),$(LIB_DIR)/$(m).lib)
MACRO_LEFS_tru_slice := $(foreach m,$(MACROS_tru_slice),$(LEF_DIR)/$(m).lef)

# The top reads the slice's timing views once they are built, and takes it
# as a black box from its RTL ports before that
MACROS_tru := fakeram_256x64
BLACKBOXES_tru := tru_slice
# The slice's own SRAM views declare the macros that its wrappers name, so
# that the slice's RTL files elaborate beside the black box.
# Synthesis takes the slice from its RTL ports alone (the CI's early check
# of the top runs without a slice build); the placement stages read the
# slice's placement-time timing views, and a stage without them leaves
# every path through a slice unconstrained. These views were named by a
# wildcard, which make reads when it starts: a top placed in the same make
# as the slice's views found none, and its global placement stopped on
# 3,772 unconstrained endpoints.
MACRO_LIBS_tru := $(foreach m,$(MACROS_tru) $(MACROS_tru_slice),$(LIB_DIR)/$(m).lib) \
  build/tru_slice/tru_slice_ss.lib
MACRO_LIBS_FF_tru := $(foreach m,$(MACROS_tru),$(LIB_DIR)/$(m).lib) build/tru_slice/tru_slice_ff.lib
SYNTH_LIBS = $(filter-out build/%,$(MACRO_LIBS_$(1)))
MACRO_LEFS_tru := $(foreach m,$(MACROS_tru),$(LEF_DIR)/$(m).lef) build/tru_slice/tru_slice.lef

# Settings that differ by level. The top's chains run through its own flops
# and the slices, with one chain for cfg_clk. Timing-driven placement stops
# on the top's netlist (RSZ-2008), so the top is placed by wirelength, and
# repair buffers over the slices need a wide legalization window. The
# top's reset inputs carry only set_max_delay, so they have no input delay.
SCAN_CLOCKS_tru := clk 8 cfg_clk 1
# The slice is placed at an even density near its utilization and
# routability-driven. At a target of 65% its placer packed the middle to 70
# to 80% and left the west and east edges nearly empty, and global routing
# overflowed on M3 between the staging banks.
GPL_ARGS_tru_slice := -timing_driven -routability_driven -density 0.52
# The top is placed routability-driven at a target density of 30%. The
# logic that talks to all four slices (reissue arbiter, feedback writer,
# return router) gathers at x = 180 to 200 um, and at 65% by wirelength
# (run T16) or 50% routability-driven (run T17) that bin filled to about
# 70% and global routing overflowed there (131 and 104 gcells); at 30% it
# routed with none (run T19). The rows are 18% full on average.
GPL_ARGS_tru := -routability_driven -density 0.3
DPL_ARGS_tru := -max_displacement {3000 800}
# Slew repair keeps 20% in hand for the router's detours: in run 18b a
# BUFx2 drove 24 clock-gate SE pins across the slice at 445 ps against the
# limit of 320 once extracted. Repeaters every 60 um (-max_wire_length) put
# 894 buffers on long nets, and global routing then overflowed 128 gcells
# in the open beside staging bank 0's north-east corner, 108 of the
# crowded nets behind such repeaters (run 19a).
REPAIR_DESIGN_ARGS_tru_slice := -slew_margin 20
# The top's scan-enable and scan-in nets to its clock-gate copies read up
# to 496 ps once extracted (run T19), so its slew repair keeps 30% in hand.
# Its long nets cross the slices, where no repeater can stand.
REPAIR_DESIGN_ARGS_tru := -slew_margin 30
ASYNC_INPUTS_tru := rst_n cfg_rst_n
# Fewest flops that share an inferred clock gate. A gate is clocked ahead
# of its flops, so its enable has that much less of the cycle: in run T21
# the top's worst setup path (-117.3 ps) was the feedback writer's
# hold_mask enable, four flops spread over the strip behind four gate
# copies clocked 120 ps ahead of the launch flop. The top's small groups
# take a multiplexer on D instead.
CLOCK_GATE_MIN_tru_slice := 4
CLOCK_GATE_MIN_tru := 8

# Environment of a stage of level $(1)
stage_env = LEVEL=$(1) BUILD=build/$(1) \
  SCAN_CLOCKS="$(SCAN_CLOCKS_$(1))" \
  GPL_ARGS="$(GPL_ARGS_$(1))" \
  DPL_ARGS="$(DPL_ARGS_$(1))" \
  REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS_$(1))" \
  ASYNC_INPUTS="$(ASYNC_INPUTS_$(1))" \
  CLOCK_GATE_MIN=$(CLOCK_GATE_MIN_$(1)) \
  RTL_FILES="$(RTL_FILES_$(1))" \
  MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  MACRO_LIBS_FF="$(or $(MACRO_LIBS_FF_$(1)),$(MACRO_LIBS_$(1)))" \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  KEEP_INSTANCES="$(KEEP_INSTANCES_$(1))" \
  BLACKBOXES="$(BLACKBOXES_$(1))" \
  SDC_FILE=constraints/$(1).sdc

# Run OpenROAD stage $(2) of level $(1) with script $(3) and extra
# variables $(4), then fail on an SDC object that matched nothing. A Tcl
# error reaches only standard output, so that is kept beside the log (top
# run T26's local ECO stage ended with status 1 and no message when it
# went to /dev/null).
define openroad_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "== $(1) $(2)"
	$(call stage_env,$(1)) $(4) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log build/$(1)/logs/$(2).log $(3) > build/$(1)/logs/$(2).stdout \
	  || { tail -5 build/$(1)/logs/$(2).stdout; rm -f $@; exit 1; }
	@if grep -E "STA-[0-9]+\].* not found" build/$(1)/logs/$(2).log; then rm -f $@; exit 1; fi
endef

.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_pdn.odb build/%/4_scan.odb \
  build/%/5_1_gpl.odb build/%/5_place.odb
.PHONY: synth place ci-flow
synth: synth-tru_slice
place: place-tru_slice

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%: build/%/3_pdn.odb ;
scan-%: build/%/4_scan.odb ;
global-place-%: build/%/5_1_gpl.odb ;
place-%: build/%/5_place.odb ;

.SECONDEXPANSION:
build/%/1_synth.v: $$(RTL_FILES_$$*) flow/synth.tcl flow/abc.script
	@mkdir -p build/$*/logs build/$*/reports
	@echo "== $* 1_synth"
	$(call stage_env,$*) MACRO_LIBS="$(call SYNTH_LIBS,$*)" $(YOSYS) -c flow/synth.tcl -l build/$*/logs/1_synth.log > /dev/null
	python3 scripts/synth_summary.py build/$*/reports/synth_stat.json | tee build/$*/reports/synth_summary.txt

build/%/2_floorplan.odb: build/%/1_synth.v flow/common.tcl flow/floorplan_%.tcl constraints/%.sdc
	$(call openroad_stage,$*,2_floorplan,flow/floorplan_$*.tcl)

# The top's floorplan follows the slice's outline and pins
build/tru/2_floorplan.odb: build/tru_slice/tru_slice.lef build/tru_slice/tru_slice_ss.lib build/tru_slice/tru_slice_ff.lib

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/pdn_%.tcl
	$(call openroad_stage,$*,3_pdn,flow/pdn_$*.tcl)

build/%/4_scan.odb: build/%/3_pdn.odb flow/scan.tcl
	$(call openroad_stage,$*,4_scan,flow/scan.tcl)

build/%/5_1_gpl.odb: build/%/4_scan.odb flow/global_place.tcl
	$(call openroad_stage,$*,5_1_gpl,flow/global_place.tcl)

build/%/5_place.odb: build/%/5_1_gpl.odb flow/place.tcl
	$(call openroad_stage,$*,5_place,flow/place.tcl)

# Slice views for the top: abstract, and timing one corner a session
.PHONY: abstract-tru_slice
abstract-tru_slice: build/tru_slice/tru_slice.lef build/tru_slice/tru_slice_ss.lib build/tru_slice/tru_slice_ff.lib

build/tru_slice/tru_slice.lef: build/tru_slice/5_place.odb flow/abstract.tcl
	$(call openroad_stage,tru_slice,6_abstract,flow/abstract.tcl)

build/tru_slice/tru_slice_%.lib: build/tru_slice/5_place.odb flow/timing_model.tcl constraints/tru_slice.sdc
	$(call openroad_stage,tru_slice,6_model_$*,flow/timing_model.tcl,CORNERS=$*)

# CI: the slice through global placement, then the early sign-off checks
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory build/tru_slice/5_1_gpl.odb && \
	signoff run signoff/tru_slice.toml --early build/tru_slice/5_1_gpl.odb --out build/signoff/tru_slice.early; \
	status=$$?; echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Clock tree, routing and final views of the slice. Repair sees SS for
# setup and SS and FF for hold. With both corners loaded, OpenSTA warns of
# arcs that the FF library has and the SS one lacks (STA-1111), so only
# other missing objects fail a stage. The ECO stage's SPEF also names an
# internal node of net clk_root_delay_0, which OpenSTA reads as a pin of
# the instance of the same name (STA-1652, 20 coupling capacitors of one
# node dropped, run 21); that is no SDC object either.
define openroad_corners_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "== $(1) $(2)"
	$(call stage_env,$(1)) CORNERS="ss ff" $(4) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log build/$(1)/logs/$(2).log $(3) > build/$(1)/logs/$(2).stdout \
	  || { tail -5 build/$(1)/logs/$(2).stdout; rm -f $@; exit 1; }
	@if grep -E "STA-[0-9]+\].* not found" build/$(1)/logs/$(2).log | grep -v "STA-1111\|STA-1652"; then rm -f $@; exit 1; fi
endef

# Settings of the later stages by level. The top builds its own trunk and
# balances it against the slice's mean register arrival, and reads the
# routed slice's views from here on.
CTS_SCRIPT_tru_slice := flow/cts.tcl
CTS_SCRIPT_tru := flow/cts_tru.tcl
ROUTE_LAYERS_tru_slice := M2-M5
ROUTE_LAYERS_tru := M2-M7
CLOCK_LAYERS_tru_slice := M2-M5
CLOCK_LAYERS_tru := M6-M7
CLOCK_RC_LAYER_tru_slice := M5
CLOCK_RC_LAYER_tru := M6
SLICE_VIEWS := build/tru_slice/final/tru_slice.lef build/tru_slice/final/tru_slice_ss.lib \
  build/tru_slice/final/tru_slice_ff.lib build/tru_slice/final/tru_slice_tt.lib
LATE_INPUTS_tru := $(SLICE_VIEWS) build/tru_slice/reports/8_final_clock.txt
LATE_INPUTS_tru_slice :=
LATE_ENV_tru := SLICE_CLOCK=build/tru_slice/reports/8_final_clock.txt \
  MACRO_LEFS="$(LEF_DIR)/fakeram_256x64.lef build/tru_slice/final/tru_slice.lef" \
  MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib build/tru_slice/final/tru_slice_ss.lib" \
  MACRO_LIBS_FF="$(LIB_DIR)/fakeram_256x64.lib build/tru_slice/final/tru_slice_ff.lib"
GDS_MACROS_tru_slice :=
GDS_MACROS_tru := build/tru_slice/8_final.gds
# Global-route congestion iterations. The slice's 100 take about 25
# minutes; the top's were still in maze routing after 44 minutes (run
# T13), and its diagnostic route of 5 left 203 tracks over in 10 gcells
# (run T11), which the detailed router takes.
GRT_ITERATIONS_tru_slice := 100
GRT_ITERATIONS_tru := 10
# Gcells in the open that global routing may leave over for the detailed
# router. The top's 10 iterations left 104, every one horizontal and over
# by a single track, in one column at x = 160 to 200 um where the texture
# ports' buses cross the strip (run T17). The slice's overflow lies in
# one 20 x 40 um corner beside staging bank 0's north-east corner, where
# both banks' read data meets the register-file logic: 35 gcells in run 18,
# 91 in run 19b, whose cells there are as many (138 against 137 um2).
OVERFLOW_LIMIT_tru_slice := 128
OVERFLOW_LIMIT_tru := 160
# Both levels' final stages start from the timing ECO on the routed
# layout (slice: run 21, runs/slice_run21.rst; top: the stage on run T23's
# route ended with 0 markers and took setup from -196.5 to -172.7 ps and
# hold from -12.6 to -1.0 ps on its extraction, runs/top_t23.rst), in its
# second, locally routed round (runs/eco_local.rst).
# The slice's then takes its last repairs (flow/eco_fix.tcl; run 27 left
# one register over the clock slew limit after the local round).
FINAL_FROM_tru_slice := 7_eco_fix
# The top's takes the last repairs too, then a buffer at each input port
# that meets logic straight and a split of each register leaf over the
# clock slew limit (flow/eco_ports.tcl; run T33 left scan_in[8] without a
# buffer and 10 free register clock pins over the limit, which the last
# repairs mend only behind clock gates), then threshold-voltage swaps on
# its last setup misses (flow/eco_vt.tcl; -0.7 ps on one endpoint after
# the port stage in T33).
FINAL_FROM_tru := 7_eco_vt
# Slew repair again after the global route's hold repair (the top only;
# the slice's ECO stage repairs its few slew pins)
REPAIR_AFTER_HOLD_tru_slice := 0
REPAIR_AFTER_HOLD_tru := 1
# The local round's hold margin is its script's.
# and the distance (um) beyond which a clock gate's registers get a clock
# buffer at their centre in the local round (0: none; flow/eco_local.tcl)
ECO_GATED_CLOCK_UM_tru_slice := 0
ECO_GATED_CLOCK_UM_tru := 40
# and its slew limit in ps (empty: the Liberty's 320 ps). In run T26 sign-off
# found 5 pins over 320 ps after the round.
ECO_SLEW_LIMIT_PS_tru_slice :=
ECO_SLEW_LIMIT_PS_tru := 300
# Balance the south stage registers against the slices' mean arrival at
# the clock inputs of their gates, on the first global route's parasitics
# (flow/stage_balance.tcl). Off at both levels: in top run T31 the stage's
# first repair_design after it stopped with EST-0104 (inconsistent
# parasitics state), also after a full global route and estimate.
STAGE_BALANCE_tru_slice := 0
STAGE_BALANCE_tru := 0
late_env = STAGE_BALANCE=$(STAGE_BALANCE_$(1)) ECO_LOCAL_NEXT=$(if $(filter 7_eco_local 7_eco_fix 7_eco_ports 7_eco_vt,$(FINAL_FROM_$(1))),1,0) \
  ECO_GATED_CLOCK_UM=$(ECO_GATED_CLOCK_UM_$(1)) ECO_SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS_$(1)) GRT_ITERATIONS=$(GRT_ITERATIONS_$(1)) OVERFLOW_LIMIT=$(OVERFLOW_LIMIT_$(1)) ROUTE_LAYERS=$(ROUTE_LAYERS_$(1)) CLOCK_LAYERS=$(CLOCK_LAYERS_$(1)) \
  CLOCK_RC_LAYER=$(CLOCK_RC_LAYER_$(1)) REPAIR_AFTER_HOLD=$(REPAIR_AFTER_HOLD_$(1)) $(LATE_ENV_$(1))

.PRECIOUS: build/%/6_cts.odb build/%/7_1_grt.odb build/%/7_route.odb build/%/7_eco.odb build/%/7_eco_local.odb \
  build/%/7_eco_fix.odb build/%/7_eco_ports.odb build/%/7_eco_vt.odb build/%/8_final.odb
cts-%: build/%/6_cts.odb ;
global-route-%: build/%/7_1_grt.odb ;
route-%: build/%/7_route.odb ;
eco-%: build/%/7_eco.odb ;
eco-local-%: build/%/7_eco_local.odb ;
eco-fix-%: build/%/7_eco_fix.odb ;
final-%: build/%/8_final.odb ;
gds-%: build/%/8_final.gds ;

.SECONDEXPANSION:
build/%/6_cts.odb: build/%/5_place.odb $$(CTS_SCRIPT_$$*) $$(LATE_INPUTS_$$*) flow/clock_tree.tcl flow/clock_report.tcl constraints/%.sdc
	$(call openroad_corners_stage,$*,6_cts,$(CTS_SCRIPT_$*),$(call late_env,$*))

# The top's tree trims its south stage registers against the slice SDC's bound
build/tru/6_cts.odb: flow/stage_registers.tcl constraints/tru_slice.sdc

build/%/7_1_grt.odb: build/%/6_cts.odb flow/global_route.tcl
	$(call openroad_corners_stage,$*,7_1_grt,flow/global_route.tcl,$(call late_env,$*))

build/%/7_route.odb: build/%/7_1_grt.odb flow/route.tcl
	$(call openroad_corners_stage,$*,7_route,flow/route.tcl,$(call late_env,$*))

# Timing ECO on the routed layout, with extracted parasitics
build/%/7_eco.odb: build/%/7_route.odb flow/eco.tcl flow/eco_lib.tcl
	$(call openroad_corners_stage,$*,7_eco,flow/eco.tcl,$(call late_env,$*))

# Its second round, routed locally. Where the detailed router stops on a
# pin without an access point (DRT-1231), the pin goes into a list whose
# nets the next attempt routes again too; that attempt resumes from the
# checkpoint before the route. Up to eight attempts.
# A stage that fails removes its database, which it may have written before
# its last check failed: in make signoff at 06bd38e the top's make took
# the slice's failed ECO stage's database into the final stage (.PRECIOUS
# keeps the databases from make's own deletion).
#
# $(1): the build folder, $(2): the target that makes one attempt, $(3):
# the stage's log name, $(4): the checkpoint written before the route
define eco_route_attempts
	@rm -f $(1)/reports/$(3)_access.txt
	@resume=0; for attempt in 1 2 3 4 5 6 7 8; do \
	  $(MAKE) --no-print-directory $(2) ECO_RESUME=$$resume && exit 0; \
	  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(1)/logs/$(3).log | sed 's/.* Pin //'); \
	  if [ -z "$$pins" ] || [ ! -f $(1)/$(4).odb ]; then rm -f $@; exit 1; fi; \
	  echo "$(3) attempt $$attempt stopped on DRT-1231 at" $$pins; \
	  cp $(1)/logs/$(3).log $(1)/logs/$(3)_attempt$$attempt.log; \
	  echo "$$pins" >> $(1)/reports/$(3)_access.txt; \
	  resume=1; \
	done; rm -f $@; exit 1
endef

build/%/7_eco_local.odb: build/%/7_eco.odb flow/eco_local.tcl flow/eco_lib.tcl flow/clock_tree.tcl
	$(call eco_route_attempts,build/$*,eco-local-attempt-$*,7_eco_local,7_eco_local_grt)

ECO_RESUME ?= 0
eco-local-attempt-%:
	$(call openroad_corners_stage,$*,7_eco_local,flow/eco_local.tcl,$(call late_env,$*) ECO_ACCESS_PINS=build/$*/reports/7_eco_local_access.txt ECO_RESUME=$(ECO_RESUME))

# The last repairs, with the typical corner for the clock slew limit
# (sign-off's 60 ps at TT, less 3 ps: the flow's extraction read run 27's
# worst clock pin as sign-off did) and any hold endpoint below 1 ps
ECO_CLOCK_SLEW_PS := 57
ECO_FIX_HOLD_PS := 1
build/%/7_eco_fix.odb: build/%/7_eco_local.odb flow/eco_fix.tcl flow/eco_lib.tcl
	$(call eco_route_attempts,build/$*,eco-fix-attempt-$*,7_eco_fix,7_eco_fix_grt)

eco-fix-attempt-%:
	$(call openroad_corners_stage,$*,7_eco_fix,flow/eco_fix.tcl,$(call late_env,$*) CORNERS="ss ff tt" \
	  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_FIX_HOLD_PS=$(ECO_FIX_HOLD_PS) \
	  ECO_ACCESS_PINS=build/$*/reports/7_eco_fix_access.txt ECO_RESUME=$(ECO_RESUME))

# The top's port buffers (FINAL_FROM_tru)
build/tru/7_eco_ports.odb: build/tru/7_eco_fix.odb flow/eco_ports.tcl flow/eco_lib.tcl
	$(call eco_route_attempts,build/tru,eco-ports-attempt-tru,7_eco_ports,7_eco_ports_grt)

eco-ports-attempt-%:
	$(call openroad_corners_stage,$*,7_eco_ports,flow/eco_ports.tcl,$(call late_env,$*) CORNERS="ss ff tt" \
	  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_ACCESS_PINS=build/$*/reports/7_eco_ports_access.txt ECO_RESUME=$(ECO_RESUME))

# Threshold-voltage swaps on the setup endpoints below ECO_VT_SETUP_PS at
# SS on the port stage's extraction, each kept only while hold through the
# cell stays above ECO_VT_HOLD_PS at every corner. The flow's extraction
# read T33's local round at -1.41 ps where sign-off read +0.04 ps.
ECO_VT_SETUP_PS := 3
ECO_VT_HOLD_PS := 3
build/tru/7_eco_vt.odb: build/tru/7_eco_ports.odb flow/eco_vt.tcl flow/eco_lib.tcl
	$(call openroad_corners_stage,tru,7_eco_vt,flow/eco_vt.tcl,$(call late_env,tru) CORNERS="ss ff tt" \
	  ECO_VT_SETUP_PS=$(ECO_VT_SETUP_PS) ECO_VT_HOLD_PS=$(ECO_VT_HOLD_PS))

build/%/8_final.odb: build/%/$$(FINAL_FROM_$$*).odb flow/final.tcl
	$(call openroad_corners_stage,$*,8_final,flow/final.tcl,$(call late_env,$*) FINAL_FROM=$(FINAL_FROM_$*))

build/%/8_final.def build/%/8_final.v build/%/8_final.spef build/%/reports/8_final_clock.txt: build/%/8_final.odb ;

# A static pattern rule: the top's GDS needs the slice's, and make does not
# chain one implicit rule into itself.
build/tru_slice/8_final.gds build/tru/8_final.gds: build/%/8_final.gds: build/%/8_final.odb flow/gds.py $$(GDS_MACROS_$$*)
	@echo "== $* 8_gds"
	klayout -zz -r flow/gds.py -rd def=build/$*/8_final.def -rd out=$@ -rd top=$* \
	  -rd platform=$(PLATFORM_DIR) -rd lefs="$(filter-out %tru_slice.lef,$(MACRO_LEFS_$*)) $(if $(GDS_MACROS_$*),build/tru_slice/final/tru_slice.lef)" \
	  -rd gds="$(GDS_MACROS_$*)" > build/$*/logs/8_gds.log 2>&1 \
	  || { tail -20 build/$*/logs/8_gds.log; exit 1; }
	@tail -3 build/$*/logs/8_gds.log

# Slice views for the top from the routed slice, one corner a session
.PHONY: final-views-tru_slice
final-views-tru_slice: $(SLICE_VIEWS)

build/tru_slice/final/tru_slice.lef: build/tru_slice/8_final.odb flow/abstract.tcl
	@mkdir -p build/tru_slice/final
	$(call openroad_stage,tru_slice,8_abstract,flow/abstract.tcl,CHECKPOINT=8_final VIEW_DIR=build/tru_slice/final)

build/tru_slice/final/tru_slice_%.lib: build/tru_slice/8_final.odb flow/timing_model.tcl constraints/tru_slice.sdc
	@mkdir -p build/tru_slice/final
	$(call openroad_stage,tru_slice,8_model_$*,flow/timing_model.tcl,CORNERS=$* CHECKPOINT=8_final VIEW_DIR=build/tru_slice/final)
