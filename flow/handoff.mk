# Hand-off views of the engine and the tops of each release

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_LEVELS := $(ENGINE_LEVEL) $(TOP_LEVEL)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-selftest check-views check-views-selftest check-manifests

# Deliverables of one level, as names under its folder
handoff_names = $(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# The top's constraints are timed on the engine's views
HANDOFF_MACROS_$(ENGINE_LEVEL) :=
HANDOFF_MACROS_$(TOP_LEVEL) := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL)_$(corner).lib)

# Rules of one level's folder, on its routed database and views, so that stale ones are
# made again: $(call handoff_level,folder,level,build folder[,environment[,engine views]])
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2).gds: $(3)/$(2)/route/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2).v: $(3)/$(2)/route/$(2).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2).lef: $(3)/$(2)/abstract/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)_%.lib: $(3)/$(2)/abstract/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Write each mode's constraints from the routed timing, then hold them to standing alone
$(HANDOFF_DIR)/$(1)/$(2)_%.sdc: $(3)/$(2)/route/$(2).odb $(3)/$(2)/route/$(2).spef \
                                $(3)/$(2)/route/$(2).v constraints/$(2).sdc $(or $(5),$(HANDOFF_MACROS_$(2))) \
                                scripts/handoff_sdc.tcl scripts/handoff_check_sdc.py scripts/handoff_read_sdc.tcl
	$$(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*.log,$(strip $(4) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$* HANDOFF_SDC=$$@))
	python3 scripts/handoff_check_sdc.py --build $(3) --work $(HANDOFF_WORK)/$(1) $(2) $$@
endef

# Extract each corner in a session of its own, with the router's rules:
# $(call handoff_extract,folder,level,build folder[,environment])
define handoff_extract
$(HANDOFF_DIR)/$(1)/$(2)_%.spef: $(3)/$(2)/route/$(2).odb scripts/handoff_spef.tcl
	$$(call run_pnr,scripts/handoff_spef.tcl,$(HANDOFF_WORK)/$(1)/spef_$$*.log,$(strip $(4) HANDOFF_LEVEL=$(2) CORNER=$$* HANDOFF_SPEF=$$@))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(level),$(BUILD_DIR))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_extract,$(level),$(level),$(BUILD_DIR))))

HANDOFF_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_names,$(level))))

# The 1.1 top, laid out by ECO 1 in a build folder of its own beside the 1.0 engine. Its
# scripts take that folder for BUILD_DIR.
HANDOFF_ECO1 := hosur_ldpc_eco1
HANDOFF_ECO1_BUILD := $(BUILD_DIR)/eco1

$(eval $(call handoff_level,$(HANDOFF_ECO1),$(TOP_LEVEL),$(HANDOFF_ECO1_BUILD),BUILD_DIR=$(HANDOFF_ECO1_BUILD)))
$(eval $(call handoff_extract,$(HANDOFF_ECO1),$(TOP_LEVEL),$(HANDOFF_ECO1_BUILD),BUILD_DIR=$(HANDOFF_ECO1_BUILD)))

HANDOFF_NAMES += $(addprefix $(HANDOFF_ECO1)/,$(call handoff_names,$(TOP_LEVEL)))

# Everything that releases 1.0 and 1.1 handed off
HANDOFF_RELEASED_NAMES := $(HANDOFF_NAMES)

# Release 1.2, laid out by ECO 2 in a build folder of its own with both levels, the top
# timed on the 1.2 engine's views. The route stages' SPEF comes from the extraction with
# via resistance, which the router's own leaves out, and is handed off for every corner
# since ASAP7's rules hold one model.
HANDOFF_ECO2_BUILD := $(BUILD_DIR)/eco2
HANDOFF_ECO2_MACROS_$(ENGINE_LEVEL) :=
HANDOFF_ECO2_MACROS_$(TOP_LEVEL) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO2_BUILD)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL)_$(corner).lib)

# Hand off the route stage's SPEF at every corner
define handoff_copy_spef
$(HANDOFF_DIR)/$(1)/$(2)_%.spef: $(3)/$(2)/route/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level)_eco2,$(level),$(HANDOFF_ECO2_BUILD), \
  $(ECO2_ENV) BUILD_DIR=$(HANDOFF_ECO2_BUILD),$(HANDOFF_ECO2_MACROS_$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_spef,$(level)_eco2,$(level),$(HANDOFF_ECO2_BUILD))))

HANDOFF_NAMES += $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)_eco2/,$(call handoff_names,$(level))))

# Everything that releases 1.0 to 1.2 handed off
HANDOFF_RELEASED_12_NAMES := $(HANDOFF_NAMES)

# Release 1.3, the top alone, changed by ECO 3 in metal in a build folder of its own and timed
# on engine 1.2's views, whose set stays that of release 1.2
HANDOFF_ECO3 := $(TOP_LEVEL)_eco3
HANDOFF_ECO3_BUILD := $(BUILD_DIR)/eco3

$(eval $(call handoff_level,$(HANDOFF_ECO3),$(TOP_LEVEL),$(HANDOFF_ECO3_BUILD),$(ECO2_ENV) BUILD_DIR=$(HANDOFF_ECO3_BUILD), \
  $(HANDOFF_ECO2_MACROS_$(TOP_LEVEL))))
$(eval $(call handoff_copy_spef,$(HANDOFF_ECO3),$(TOP_LEVEL),$(HANDOFF_ECO3_BUILD)))

HANDOFF_NAMES += $(addprefix $(HANDOFF_ECO3)/,$(call handoff_names,$(TOP_LEVEL)))

# Everything that releases 1.0 to 1.3 handed off
HANDOFF_RELEASED_13_NAMES := $(HANDOFF_NAMES)

# Every deliverable and the manifest, which is written afresh each time for the commit at hand
handoff: handoff-selftest $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_NAMES)

# Check that the constraints check fails on the source constraints and on an unknown port
handoff-selftest: $(BUILD_DIR)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL).v scripts/handoff_check_sdc.py
	python3 scripts/handoff_check_sdc.py --selftest --build $(BUILD_DIR) --work $(HANDOFF_WORK)/selftest

# Make the released hand-off files again and hold each to the manifest of its release,
# after checking that a manifest with a changed digest or a missing file, and a record with
# a wrong undated digest, fail. With HANDOFF_DIR and HANDOFF_WORK in an empty folder, every
# file is made anew.
RELEASE_MANIFESTS := runs/manifest_1.0.txt runs/manifest_1.1.txt runs/manifest_1.2.txt runs/manifest_1.3.txt

# The 1.2 and 1.3 SPEF files carry the extraction's run date, so a rebuilt one is held to the
# digest of the released file without its *DATE line, where the full digest differs.
SPEF_UNDATED_RECORDS := runs/spef_undated_1.2.txt runs/spef_undated_1.3.txt

check-manifests: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_RELEASED_13_NAMES)) scripts/check_manifest.py scripts/spef_digest.py \
                 $(RELEASE_MANIFESTS) $(SPEF_UNDATED_RECORDS)
	python3 scripts/check_manifest.py --selftest $(HANDOFF_DIR) $(RELEASE_MANIFESTS) --undated $(SPEF_UNDATED_RECORDS)
	python3 scripts/check_manifest.py $(HANDOFF_DIR) $(RELEASE_MANIFESTS) --undated $(SPEF_UNDATED_RECORDS)

# Timing views against each level's routed timing, one corner a session. The 1.0 levels,
# the 1.1 top and the 1.2 levels are checked apart, so that make -k shows each when one fails.
VIEW_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(BUILD_DIR)/$(level)/route/$(level).v $(BUILD_DIR)/$(level)/route/$(level).spef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(level)/abstract/$(level)_$(corner).lib))
ECO1_VIEW_INPUTS := $(addprefix $(HANDOFF_ECO1_BUILD)/$(TOP_LEVEL)/,route/$(TOP_LEVEL).v route/$(TOP_LEVEL).spef \
                      $(foreach corner,$(HANDOFF_CORNERS),abstract/$(TOP_LEVEL)_$(corner).lib))
ECO2_VIEW_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_ECO2_BUILD)/$(level)/,route/$(level).v \
                      route/$(level).spef $(foreach corner,$(HANDOFF_CORNERS),abstract/$(level)_$(corner).lib)))

ECO3_VIEW_INPUTS := $(addprefix $(HANDOFF_ECO3_BUILD)/$(TOP_LEVEL)/,route/$(TOP_LEVEL).v route/$(TOP_LEVEL).spef \
                      $(foreach corner,$(HANDOFF_CORNERS),abstract/$(TOP_LEVEL)_$(corner).lib))

.PHONY: check-views-release check-views-eco1 check-views-eco2 check-views-eco3
check-views: check-views-release check-views-eco1 check-views-eco2 check-views-eco3

check-views-release: $(wildcard $(VIEW_INPUTS))
	@$(call require_files,$(VIEW_INPUTS))
	python3 scripts/check_views.py --selftest --build $(BUILD_DIR) --threads $(THREADS)
	python3 scripts/check_views.py --build $(BUILD_DIR) --threads $(THREADS) --figures $(BUILD_DIR)/check_views/figures.json

check-views-eco1: $(wildcard $(ECO1_VIEW_INPUTS))
	@$(call require_files,$(ECO1_VIEW_INPUTS))
	python3 scripts/check_views.py --build $(HANDOFF_ECO1_BUILD) --levels $(TOP_LEVEL) --threads $(THREADS) \
	  --work $(HANDOFF_ECO1_BUILD)/$(TOP_LEVEL)/check_views --figures $(HANDOFF_ECO1_BUILD)/$(TOP_LEVEL)/check_views/figures.json

check-views-eco2: $(wildcard $(ECO2_VIEW_INPUTS))
	@$(call require_files,$(ECO2_VIEW_INPUTS))
	$(ECO2_ENV) python3 scripts/check_views.py --selftest --build $(HANDOFF_ECO2_BUILD) --threads $(THREADS)
	$(ECO2_ENV) python3 scripts/check_views.py --build $(HANDOFF_ECO2_BUILD) --threads $(THREADS) \
	  --figures $(HANDOFF_ECO2_BUILD)/check_views/figures.json

check-views-eco3: $(wildcard $(ECO3_VIEW_INPUTS))
	@$(call require_files,$(ECO3_VIEW_INPUTS))
	$(ECO2_ENV) python3 scripts/check_views.py --build $(HANDOFF_ECO3_BUILD) --levels $(TOP_LEVEL) --threads $(THREADS) \
	  --work $(HANDOFF_ECO3_BUILD)/$(TOP_LEVEL)/check_views --figures $(HANDOFF_ECO3_BUILD)/$(TOP_LEVEL)/check_views/figures.json

# Check that a fast view against slow timing, and a view short of one port's arcs, fail
check-views-selftest: $(wildcard $(VIEW_INPUTS))
	@$(call require_files,$(VIEW_INPUTS))
	python3 scripts/check_views.py --selftest --build $(BUILD_DIR) --threads $(THREADS)
