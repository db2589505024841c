# Late change: a patched copy of the tree

ECO_TREE := build/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-tree eco-bench

# Copy the committed sources and apply the change's patches in order
eco-tree: $(ECO_TREE)/.patched

$(ECO_TREE)/.patched: $(ECO_PATCHES) $(shell git ls-files 2>/dev/null | grep -v '^build' | grep -E '^(rtl|tb|model|sim|tests|designs|constraints|flow|scripts|signoff)/')
	@echo "== eco tree"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a --exclude build --exclude .git ./ $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_TREE) < $$patch || exit 1; \
	done
	@echo "regenerating the bench cases from the patched model"
	cd $(ECO_TREE) && python3 model/gen_cases.py --out tests/cases > build-cases.log 2>&1 || { tail -20 build-cases.log; exit 1; }
	touch $@

# The testbench of the patched tree, in its own build folder
eco-bench: eco-tree
	$(MAKE) -C $(ECO_TREE) bench THREADS=$(THREADS)

# The patched slice, synthesized in the patched tree
ECO_SLICE := build/eco/tru_slice
ECO_SYNTH := $(ECO_TREE)/build/tru_slice/1_synth.v

$(ECO_SYNTH): $(ECO_TREE)/.patched
	$(MAKE) -C $(ECO_TREE) build/tru_slice/1_synth.v THREADS=$(THREADS)

# The LOD decision module of the patched netlist, as data for the ECO
$(ECO_SLICE)/patch.tcl: build/tru_slice/1_synth.v $(ECO_SYNTH) eco/module_patch.py
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	python3 eco/module_patch.py build/tru_slice/1_synth.v $(ECO_SYNTH) \
	  --module tru_lod_decision --instance u_pipe.u_lod_decision --out $@

# The ECO on the frozen routed slice, then its final stage, GDS and views
.PHONY: eco-slice eco-slice-views eco-top eco-slice-local-attempt eco-slice-change-attempt
eco-slice: $(ECO_SLICE)/8_final.gds

# The change's route is local: where the router stops on a pin without an
# access point (DRT-1231), the next attempt resumes from the checkpoint
# before the route (flow/flow.mk, eco_route_attempts)
$(ECO_SLICE)/7_route.odb: build/tru_slice/8_final.odb $(ECO_SLICE)/patch.tcl eco/late_change.tcl eco/patch_module.tcl flow/eco_lib.tcl
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	$(call eco_route_attempts,$(ECO_SLICE),eco-slice-change-attempt,7_eco,7_1_grt)

eco-slice-change-attempt:
	@echo "== tru_slice eco"
	$(call stage_env,tru_slice) $(call late_env,tru_slice) BUILD=$(ECO_SLICE) CORNERS="ss ff" ECO_DIR=$(CURDIR)/eco \
	  FROZEN_DB=build/tru_slice/8_final.odb PATCH_DATA=$(ECO_SLICE)/patch.tcl \
	  ECO_ACCESS_PINS=$(ECO_SLICE)/reports/7_eco_access.txt ECO_RESUME=$(ECO_RESUME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_SLICE)/logs/7_eco.log eco/late_change.tcl \
	  > $(ECO_SLICE)/logs/7_eco.stdout || { tail -5 $(ECO_SLICE)/logs/7_eco.stdout; exit 1; }

# A second, locally routed round on the change's route (flow/eco_local.tcl):
# slew, setup and hold repaired on its extraction, the router's markers'
# nets routed again, and every cell outside the patched module held. The
# change's own route left 3 markers (one short beside staging bank 1),
# hold -1.8 ps at FF and 10 slew pins (run E26, runs/eco.rst).
ECO_CHANGE := u_pipe.u_lod_decision/*
$(ECO_SLICE)/7_eco_local.odb: $(ECO_SLICE)/7_route.odb flow/eco_local.tcl flow/eco_lib.tcl flow/clock_tree.tcl
	$(call eco_route_attempts,$(ECO_SLICE),eco-slice-local-attempt,7_eco_local,7_eco_local_grt)

eco-slice-local-attempt:
	@echo "== tru_slice eco local"
	$(call stage_env,tru_slice) $(call late_env,tru_slice) BUILD=$(ECO_SLICE) CORNERS="ss ff" ECO_FROM=7_route \
	  ECO_MARKERS=$(ECO_SLICE)/reports/7_route_drc.rpt ECO_CHANGE="$(ECO_CHANGE)" ECO_SLEW_LIMIT_PS=300 \
	  ECO_ACCESS_PINS=$(ECO_SLICE)/reports/7_eco_local_access.txt ECO_RESUME=$(ECO_RESUME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_SLICE)/logs/7_eco_local.log flow/eco_local.tcl \
	  > $(ECO_SLICE)/logs/7_eco_local.stdout || { tail -5 $(ECO_SLICE)/logs/7_eco_local.stdout; exit 1; }

$(ECO_SLICE)/8_final.odb: $(ECO_SLICE)/7_eco_local.odb flow/final.tcl
	@echo "== tru_slice eco final"
	$(call stage_env,tru_slice) $(call late_env,tru_slice) BUILD=$(ECO_SLICE) CORNERS="ss ff" FINAL_FROM=7_eco_local \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_SLICE)/logs/8_final.log flow/final.tcl > /dev/null \
	  || { rm -f $@; exit 1; }

$(ECO_SLICE)/8_final.def $(ECO_SLICE)/8_final.v $(ECO_SLICE)/8_final.spef: $(ECO_SLICE)/8_final.odb ;

$(ECO_SLICE)/8_final.gds: $(ECO_SLICE)/8_final.odb flow/gds.py
	@echo "== tru_slice eco gds"
	klayout -zz -r flow/gds.py -rd def=$(ECO_SLICE)/8_final.def -rd out=$@ -rd top=tru_slice \
	  -rd platform=$(PLATFORM_DIR) -rd lefs="$(MACRO_LEFS_tru_slice)" -rd gds="" > $(ECO_SLICE)/logs/8_gds.log 2>&1 \
	  || { tail -20 $(ECO_SLICE)/logs/8_gds.log; exit 1; }

# The ECO slice's views for the top, one corner a session
ECO_SLICE_VIEWS := $(ECO_SLICE)/final/tru_slice.lef $(ECO_SLICE)/final/tru_slice_ss.lib \
  $(ECO_SLICE)/final/tru_slice_ff.lib $(ECO_SLICE)/final/tru_slice_tt.lib
eco-slice-views: $(ECO_SLICE_VIEWS)

$(ECO_SLICE)/final/tru_slice.lef: $(ECO_SLICE)/8_final.odb flow/abstract.tcl
	@mkdir -p $(ECO_SLICE)/final
	$(call stage_env,tru_slice) BUILD=$(ECO_SLICE) CHECKPOINT=8_final VIEW_DIR=$(ECO_SLICE)/final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_SLICE)/logs/8_abstract.log flow/abstract.tcl > /dev/null \
	  || { rm -f $@; exit 1; }

$(ECO_SLICE)/final/tru_slice_%.lib: $(ECO_SLICE)/8_final.odb flow/timing_model.tcl constraints/tru_slice.sdc
	@mkdir -p $(ECO_SLICE)/final
	$(call stage_env,tru_slice) BUILD=$(ECO_SLICE) CORNERS=$* CHECKPOINT=8_final VIEW_DIR=$(ECO_SLICE)/final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_SLICE)/logs/8_model_$*.log flow/timing_model.tcl > /dev/null \
	  || { rm -f $@; exit 1; }

# The top keeps its frozen layout, and its GDS takes the ECO slice's. Its
# database is the frozen one, copied beside the GDS for the hand-off.
eco-top: build/eco/tru/8_final.gds build/eco/tru/8_final.odb

build/eco/tru/8_final.odb: build/tru/8_final.odb
	@mkdir -p build/eco/tru
	cp $< $@

build/eco/tru/8_final.gds: build/tru/8_final.odb $(ECO_SLICE)/8_final.gds $(ECO_SLICE)/final/tru_slice.lef flow/gds.py
	@mkdir -p build/eco/tru/logs
	@echo "== tru eco gds"
	klayout -zz -r flow/gds.py -rd def=build/tru/8_final.def -rd out=$@ -rd top=tru \
	  -rd platform=$(PLATFORM_DIR) -rd lefs="$(LEF_DIR)/fakeram_256x64.lef $(ECO_SLICE)/final/tru_slice.lef" \
	  -rd gds="$(ECO_SLICE)/8_final.gds" > build/eco/tru/logs/8_gds.log 2>&1 \
	  || { tail -20 build/eco/tru/logs/8_gds.log; exit 1; }

# Own check in place of signoff's frozen check at the top, which stops on
# a top layout that the change leaves byte for byte as frozen
# (signoff/pending, tru_eco:frozen): the top's shapes, instances and cells
# outside the slice are equal in the frozen and the ECO's GDS; its self
# test moves one top-level shape and must see it
.PHONY: eco-top-unchanged
eco-top-unchanged: build/eco/tru/8_final.gds build/tru/8_final.gds scripts/eco_top_unchanged.py
	klayout -b -r scripts/eco_top_unchanged.py -rd frozen=build/tru/8_final.gds \
	  -rd eco=build/eco/tru/8_final.gds -rd self_test=1

# The top's netlist from the patched tree, for the ECO's equivalence check
$(ECO_TREE)/build/tru/1_synth.v: $(ECO_TREE)/.patched
	$(MAKE) -C $(ECO_TREE) build/tru/1_synth.v THREADS=$(THREADS)
