# Hand-off views

HANDOFF_VARIANT ?= frozen
HANDOFF_BUILD ?= build
HANDOFF_DIR := build/handoff/$(HANDOFF_VARIANT)
HANDOFF_LEVELS := tru_slice tru
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# The source views are named by absolute path, so that make takes them as
# they stand and never reruns the layout behind them (an order-only
# prerequisite would still be remade when out of date).
HANDOFF_SOURCE := $(abspath $(HANDOFF_BUILD))

# Views of each level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _logic.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# Level and corner or mode of a view's stem, such as tru_slice/tru_slice_ss
view_level = $(firstword $(subst /, ,$(1)))
view_kind = $(lastword $(subst _, ,$(1)))

# Macro views of each level. The top reads the slice's final views, as its
# late stages do, with the slice's Liberty of the session's corner.
HANDOFF_MACRO_LEFS_tru_slice = $(MACRO_LEFS_tru_slice)
HANDOFF_MACRO_LEFS_tru = $(LEF_DIR)/fakeram_256x64.lef $(HANDOFF_SOURCE)/tru_slice/final/tru_slice.lef
handoff_macro_libs_tru_slice = $(MACRO_LIBS_tru_slice)
handoff_macro_libs_tru = $(LIB_DIR)/fakeram_256x64.lib $(HANDOFF_SOURCE)/tru_slice/final/tru_slice_$(1).lib
HANDOFF_INPUTS_tru_slice :=
HANDOFF_INPUTS_tru := $(HANDOFF_SOURCE)/tru_slice/final/tru_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE)/tru_slice/final/tru_slice_$(corner).lib)

# Inputs of every session of level $(1), and every source view
handoff_inputs = $(HANDOFF_SOURCE)/$(1)/8_final.odb $(HANDOFF_INPUTS_$(1))
HANDOFF_SOURCES := $(sort $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)) \
  $(HANDOFF_SOURCE)/$(level)/8_final.gds))

# Environment of a session of level $(1) at corners $(2)
handoff_env = LEVEL=$(1) BUILD=$(HANDOFF_SOURCE)/$(1) SDC_FILE=constraints/$(1).sdc \
  CHECKPOINT=8_final VIEW_DIR=$(HANDOFF_DIR)/$(1) CORNERS="$(2)" \
  MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" \
  MACRO_LIBS="$(call handoff_macro_libs_$(1),$(firstword $(2)))" \
  MACRO_LIBS_FF="$(call handoff_macro_libs_$(1),ff)"

# Run session $(2) of level $(1) with script $(3) at corners $(4) and extra
# variables $(5), then fail on an SDC object that matched nothing. Two
# corners in one session warn of arcs that only the FF library has
# (STA-1111), as in the late stages.
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	@echo "== handoff $(HANDOFF_VARIANT) $(1) $(2)"
	@start=$$(date +%s); \
	$(call handoff_env,$(1),$(4)) $(5) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(HANDOFF_DIR)/logs/$(1)_$(2).log $(3) > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(2).log; exit 1; }; \
	echo "   $(1) $(2): $$(( $$(date +%s) - start )) s"
	@! grep -E "STA-[0-9]+\].* not found" $(HANDOFF_DIR)/logs/$(1)_$(2).log | grep -v "STA-1111"
endef

.PHONY: handoff handoff-sources
handoff: handoff-sources $(HANDOFF_DIR)/manifest.txt

# Name each missing source view, which make would only report as a view
# that it has no rule for
handoff-sources:
	@missing=0; \
	for file in $(HANDOFF_SOURCES); do \
	  if [ ! -f $$file ]; then echo "Missing source view $$file" >&2; missing=1; fi; \
	done; \
	exit $$missing

# Level and corner or mode of the view that a rule makes
handoff_level = $(call view_level,$*)
handoff_kind = $(call view_kind,$*)

.SECONDEXPANSION:
$(HANDOFF_DIR)/%.gds: $(HANDOFF_SOURCE)/$$(handoff_level)/8_final.gds
	@mkdir -p $(@D)
	@echo "== handoff $(HANDOFF_VARIANT) $(handoff_level) gds"
	cp $< $@

$(HANDOFF_DIR)/%.lef: $$(call handoff_inputs,$$(handoff_level)) flow/abstract.tcl
	$(call handoff_session,$(handoff_level),abstract,flow/abstract.tcl,ss)

$(HANDOFF_DIR)/%.v $(HANDOFF_DIR)/%_logic.v: $$(call handoff_inputs,$$(handoff_level)) flow/handoff_netlist.tcl
	$(call handoff_session,$(handoff_level),netlist,flow/handoff_netlist.tcl,ss)

# Each corner's model and SPEF come from one session, which extracts the
# parasitics that the model is timed on
$(HANDOFF_DIR)/%.lib $(HANDOFF_DIR)/%.spef: $$(call handoff_inputs,$$(handoff_level)) flow/timing_model.tcl \
  constraints/$$(handoff_level).sdc constraints/$$(handoff_level)_func.sdc
	$(call handoff_session,$(handoff_level),model_$(handoff_kind),flow/timing_model.tcl,$(handoff_kind),MODEL_SPEF=$(HANDOFF_DIR)/$*.spef)

# Each mode's SDC is written with SS and FF loaded, as in the late stages,
# so that its reference register is the one nearest the mean at both
$(HANDOFF_DIR)/%.sdc: $$(call handoff_inputs,$$(handoff_level)) flow/handoff_sdc.tcl \
  constraints/$$(handoff_level).sdc constraints/$$(notdir $$*).sdc \
  $(HANDOFF_DIR)/$$(handoff_level)/$$(handoff_level)_ss.spef $(HANDOFF_DIR)/$$(handoff_level)/$$(handoff_level)_ff.spef
	$(call handoff_session,$(handoff_level),sdc_$(handoff_kind),flow/handoff_sdc.tcl,ss ff,MODE=$(handoff_kind))

# Every view with its size and checksum, below the source databases'
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES)
	@echo "== handoff $(HANDOFF_VARIANT) manifest"
	@{ echo "# Hand-off views $(HANDOFF_VARIANT) from $(HANDOFF_BUILD): file, bytes, sha256"; \
	  for level in $(HANDOFF_LEVELS); do \
	    echo "# source $$level/8_final.odb $$(sha256sum < $(HANDOFF_SOURCE)/$$level/8_final.odb | cut -d ' ' -f 1)"; \
	  done; \
	  for file in $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%); do \
	    if [ ! -s $(HANDOFF_DIR)/$$file ]; then echo "Empty or missing view $$file" >&2; exit 1; fi; \
	    echo "$$file $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1)"; \
	  done; } > $@.tmp
	@mv $@.tmp $@
	@echo "   $$(grep -vc '^#' $@) views in $@"
