# Hand-off views of both levels

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_LEVELS := $(ENGINE_LEVEL) $(TOP_LEVEL)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-selftest check-views check-views-selftest

# Deliverables of one level, as names under its folder
handoff_names = $(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# The top's constraints are timed on the engine's views
HANDOFF_MACROS_$(ENGINE_LEVEL) :=
HANDOFF_MACROS_$(TOP_LEVEL) := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL)_$(corner).lib)

# Rules of one level, on its routed database and views, so that stale ones are made again
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD_DIR)/$(1)/route/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD_DIR)/$(1)/route/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD_DIR)/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(BUILD_DIR)/$(1)/abstract/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Extract each corner in a session of its own
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(BUILD_DIR)/$(1)/route/$(1).odb scripts/handoff_spef.tcl
	$$(call run_pnr,scripts/handoff_spef.tcl,$(HANDOFF_WORK)/$(1)/spef_$$*.log,HANDOFF_LEVEL=$(1) CORNER=$$* HANDOFF_SPEF=$$@)

# Write each mode's constraints from the routed timing, then hold them to standing alone
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(BUILD_DIR)/$(1)/route/$(1).odb $(BUILD_DIR)/$(1)/route/$(1).spef \
                                $(BUILD_DIR)/$(1)/route/$(1).v constraints/$(1).sdc $(HANDOFF_MACROS_$(1)) \
                                scripts/handoff_sdc.tcl scripts/handoff_check_sdc.py scripts/handoff_read_sdc.tcl
	$$(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*.log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_SDC=$$@)
	python3 scripts/handoff_check_sdc.py --build $(BUILD_DIR) --work $(HANDOFF_WORK)/$(1) $(1) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_names,$(level))))

# Every deliverable and the manifest, which is written afresh each time for the commit at hand
handoff: handoff-selftest $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_NAMES)

# Check that the constraints check fails on the source constraints and on an unknown port
handoff-selftest: $(BUILD_DIR)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL).v scripts/handoff_check_sdc.py
	python3 scripts/handoff_check_sdc.py --selftest --build $(BUILD_DIR) --work $(HANDOFF_WORK)/selftest

# Timing views against each level's routed timing, one corner a session
VIEW_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(BUILD_DIR)/$(level)/route/$(level).v $(BUILD_DIR)/$(level)/route/$(level).spef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(level)/abstract/$(level)_$(corner).lib))

check-views: $(wildcard $(VIEW_INPUTS))
	@$(call require_files,$(VIEW_INPUTS))
	python3 scripts/check_views.py --selftest --build $(BUILD_DIR) --threads $(THREADS)
	python3 scripts/check_views.py --build $(BUILD_DIR) --threads $(THREADS) --figures $(BUILD_DIR)/check_views/figures.json

# Check that a fast view against slow timing, and a view short of one port's arcs, fail
check-views-selftest: $(wildcard $(VIEW_INPUTS))
	@$(call require_files,$(VIEW_INPUTS))
	python3 scripts/check_views.py --selftest --build $(BUILD_DIR) --threads $(THREADS)
