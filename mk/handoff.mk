HANDOFF := $(BUILD)/handoff
HANDOFF_MANIFEST := runs/handoff_manifest.txt
HANDOFF_LEVELS := ite_slice ite_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
OPENROAD_HANDOFF := $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The runs that made the final databases, for the manifest. The commit column is the checkout's,
# marked modified when it holds changes that are not committed.
HANDOFF_RUN_ite_slice ?=
HANDOFF_RUN_ite_top ?=

# The top's grid makes its supply pins on M9, and its abstract offers the M8 straps as pins too.
SUPPLY_PIN_LAYERS_ite_top := M8

# The top reads the slice's hand-off models (BUILD_DIR and BLOCK_VIEWS point at them).
handoff_env = DESIGN=$(1) PLATFORM_DIR=$(PLATFORM) OUT_DIR=$(BUILD)/$(1) BUILD_DIR=$(HANDOFF) BLOCK_VIEWS=. \
	CONFIG=flow/$(1).cfg.tcl FLOW_DIR=flow SDC_FILE=$(SDC_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) THREADS=$(HANDOFF_THREADS) \
	$(if $(SUPPLY_PIN_LAYERS_$(1)),SUPPLY_PIN_LAYERS="$(SUPPLY_PIN_LAYERS_$(1))")
HANDOFF_INPUTS = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/handoff.tcl flow/load.tcl flow/$(1).cfg.tcl $(SDC_$(1))

# MODELS, ABSTRACT AND NETLISTS
# One session for each corner. The SS session writes the abstract and the netlists as well.
define handoff_level
$(HANDOFF)/$(1)/$(1)_%.lib: $(call HANDOFF_INPUTS,$(1)) $(2)
	mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs
	$$(call run,$(1)/logs/9_handoff_$$*,$$(call handoff_env,$(1)) CORNER=$$* $(OPENROAD_HANDOFF) flow/handoff.tcl)

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/$(1)/$(1)_SS.lib
	test -s $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(call HANDOFF_INPUTS,$(1)) $(2)
	mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs
	$$(call run,$(1)/logs/9_handoff_$$*,$$(call handoff_env,$(1)) MODE=$$* $(OPENROAD_HANDOFF) flow/handoff.tcl)
endef
$(eval $(call handoff_level,ite_slice,))
$(eval $(call handoff_level,ite_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ite_slice/ite_slice_$(corner).lib)))

# Views made in a session, and the database each is made from
HANDOFF_MADE = $(foreach level,$(HANDOFF_LEVELS), \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib=$(BUILD)/$(level)/final.odb) \
	$(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc=$(BUILD)/$(level)/final.odb) \
	$(level)/$(level).lef=$(BUILD)/$(level)/final.odb $(level)/$(level).v=$(BUILD)/$(level)/final.odb \
	$(level)/$(level)_physical.v=$(BUILD)/$(level)/final.odb)

# COPIES
# GDS, DEF and SPEF are the finish step's own, copied with their dates. The top's GDS holds the
# slice's. final.gds is named by no prerequisite, since its rule would start the flow.
HANDOFF_COPIED = $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,gds def spef, \
	$(level)/$(level).$(kind)=$(BUILD)/$(level)/final.odb))

.PHONY: handoff
handoff: $(foreach view,$(HANDOFF_MADE),$(HANDOFF)/$(firstword $(subst =, ,$(view))))
	for level in $(HANDOFF_LEVELS); do \
		for kind in gds def spef; do cp -p $(BUILD)/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	done
	$(PYTHON) scripts/check_lef_cover.py $(HANDOFF)/ite_slice/ite_slice.lef --macro ite_slice --layers $(SLICE_LAYERS)
	$(PYTHON) scripts/check_lef_cover.py $(HANDOFF)/ite_top/ite_top.lef --macro ite_top --layers $(SLICE_LAYERS) M7
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(foreach view,$(HANDOFF_MADE) $(HANDOFF_COPIED),--view $(view)) \
		$(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_RUN_$(level))) \
		--commit $$(git rev-parse --short=12 HEAD)$$(test -z "$$(git status --porcelain -- . ':!$(HANDOFF_MANIFEST)')" || echo -modified) --manifest $(HANDOFF_MANIFEST)
