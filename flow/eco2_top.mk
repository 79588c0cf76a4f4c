# ECO 2 of the cluster top: stream-input chain trim and spare cells on the routed 1.1 top

ECO2_SPARES ?= flow/eco2/spares.tcl
ECO2_TOP_STAMPS := $(ECO2_TOP)/stamps
ECO2_TOP_START := $(ECO1_TOP)/route/$(TOP_LEVEL)
ECO2_TOP_ROUTED := $(ECO2_TOP)/route/$(TOP_LEVEL)
ECO2_TOP_CONFIG ?= signoff/hosur_ldpc_eco2.toml
ECO2_TOP_GROUPS := 12

# Engine 1.2 as the top reads it
ECO2_ENGINE_VIEWS := $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_slow.lib \
                     $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_fast.lib
ECO2_TOP_LEFS := $(ECO2_ENGINE_LEFS) $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef
ECO2_EXTRACT_LEFS := $(filter-out %fakeram7_256x256.lef,$(ECO2_TOP_LEFS))
ECO2_OPENROAD_VERSION = $(shell openroad -version 2>/dev/null | head -n 1)

.PHONY: eco2-top-trim eco2-top-trim-check eco2-config eco2-config-check eco2-top-route eco2-top-spef eco2-top-timing eco2-top-gds \
        eco2-top-views eco2-top-equiv eco2-top-picture

# Extract a routed top with the platform's via resistance, as sign-off does: $(call eco2_extract,def,spef,log)
define eco2_extract
	@mkdir -p $(dir $(2))
	@echo "extract: $(1) -> $(2)"
	@EXTRACT_LEFS="$(ECO2_EXTRACT_LEFS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/extract_rc.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); rm -f $(2); exit 1; }
	@grep "^extract: wrote" $(3)
endef

# Stream-input chains of the start top at FF and SS, in each mode, on its extracted wires
$(ECO2_TOP_STAMPS)/start_spef.sha256: $(ECO2_TOP_START).def $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef FORCE
	$(call write_stamp,$(ECO2_TOP_START).def $(ECO2_EXTRACT_LEFS) scripts/extract_rc.tcl $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO2_OPENROAD_VERSION))

$(ECO2_TOP)/eco/start.spef: $(ECO2_TOP_STAMPS)/start_spef.sha256
	$(call eco2_extract,$(ECO2_TOP_START).def,$@,$(ECO2_TOP)/eco/extract.log)

$(ECO2_TOP_STAMPS)/trim.sha256: $(ECO2_TOP_START).odb $(ECO2_TOP)/eco/start.spef $(ECO2_ENGINE_VIEWS) FORCE
	$(call write_stamp,$(ECO2_TOP_START).odb $(ECO2_TOP)/eco/start.spef flow/hosur_ldpc/eco2_trim.tcl $(TOP_FLOW) \
	  $(ECO2_ENGINE_VIEWS) constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

ECO2_TRIM_TABLES := $(foreach mode,func shift,$(foreach corner,fast slow,$(ECO2_TOP)/eco/trim_$(mode)_$(corner).tsv))

$(ECO2_TOP)/eco/trim_%.tsv: $(ECO2_TOP_STAMPS)/trim.sha256
	$(call run_pnr,flow/hosur_ldpc/eco2_trim.tcl,$(ECO2_TOP)/eco/trim_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) \
	  ECO_START=$(ECO2_TOP_START).odb ECO_SPEF=$(ECO2_TOP)/eco/start.spef \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

# Removal list and estimate. Power takes the 1.1 top's sign-off where it is at hand.
ECO2_TOP_POWER ?= $(SIGNOFF_LOGS)/$(TOP_LEVEL)_eco1/power/instances.tsv
ECO2_TOP_SIGNOFF_TIMING ?= $(SIGNOFF_LOGS)/$(TOP_LEVEL)_eco1/timing
ECO2_TOP_REMOVALS := $(ECO2_TOP)/eco/hold_removals.txt
ECO2_CONFIG = python3 scripts/eco2_config.py --tables $(ECO2_TOP)/eco --removals $(ECO2_TOP_REMOVALS) \
  --inputs $(ECO2_TOP)/eco/inputs.tsv --estimate $(ECO2_TOP)/eco/estimate.txt --spares $(ECO2_SPARES) \
  --groups $(ECO2_TOP_GROUPS) --power $(ECO2_TOP_POWER) --libraries $(PLATFORM_DIR)/lib/NLDM

$(ECO2_TOP_REMOVALS): $(ECO2_TRIM_TABLES) scripts/eco2_config.py $(ECO2_SPARES)
	$(ECO2_CONFIG)

eco2-top-trim: $(ECO2_TOP_REMOVALS)

# The pass's hold at the stream inputs against the 1.1 top's sign-off, within 0.5 ps
eco2-top-trim-check: $(ECO2_TRIM_TABLES)
	$(ECO2_CONFIG) --signoff $(ECO2_TOP_SIGNOFF_TIMING)

# Write the configuration's frozen items and goals from the pass, or check them. Until the
# configuration exists, the block goes to a file of its own.
ECO2_TOP_FROZEN = $(if $(wildcard $(ECO2_TOP_CONFIG)),$(ECO2_TOP_CONFIG),$(ECO2_TOP)/eco/frozen.toml)

eco2-config: $(ECO2_TOP_REMOVALS)
	$(ECO2_CONFIG) --config $(ECO2_TOP_FROZEN) --start-def $(ECO2_TOP_START).def

eco2-config-check: $(ECO2_TOP_REMOVALS)
	$(ECO2_CONFIG) --config $(ECO2_TOP_CONFIG) --start-def $(ECO2_TOP_START).def --check

# Trim and spares on the routed 1.1 top, which stop if the list and the configuration differ
$(ECO2_TOP_STAMPS)/route.sha256: $(ECO2_TOP_REMOVALS) $(ECO2_TOP_START).odb $(ECO2_ENGINE_VIEWS) FORCE
	$(call write_stamp,$(ECO2_TOP_REMOVALS) $(ECO2_TOP_START).odb flow/hosur_ldpc/eco2.tcl $(ECO2_SPARES) $(TOP_FLOW) \
	  $(ECO2_ENGINE_VIEWS),$(PNR_VERSION))

$(ECO2_TOP_ROUTED).odb: $(ECO2_TOP_STAMPS)/route.sha256
	$(call run_pnr,flow/hosur_ldpc/eco2.tcl,$(ECO2_TOP)/route/route.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) \
	  ECO_START=$(ECO2_TOP_START).odb ECO_REMOVALS=$(ECO2_TOP_REMOVALS) ECO_CONFIG=$(wildcard $(ECO2_TOP_CONFIG)))

$(ECO2_TOP_ROUTED).def $(ECO2_TOP_ROUTED).v $(ECO2_TOP_ROUTED)_power.v: $(ECO2_TOP_ROUTED).odb

eco2-top-route: $(ECO2_TOP_ROUTED).odb

# Parasitics of the 1.2 top with via resistance
$(ECO2_TOP_STAMPS)/spef.sha256: $(ECO2_TOP_ROUTED).def $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef FORCE
	$(call write_stamp,$(ECO2_TOP_ROUTED).def $(ECO2_EXTRACT_LEFS) scripts/extract_rc.tcl $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO2_OPENROAD_VERSION))

$(ECO2_TOP_ROUTED).spef: $(ECO2_TOP_STAMPS)/spef.sha256
	$(call eco2_extract,$(ECO2_TOP_ROUTED).def,$@,$(ECO2_TOP)/route/extract.log)

eco2-top-spef: $(ECO2_TOP_ROUTED).spef

# Timing of the 1.2 top on those parasitics, against the start and the margins of release 1.2
ECO2_LAYOUT_TABLES := $(foreach mode,func shift,$(foreach corner,fast slow,$(ECO2_TOP)/route/timing/trim_$(mode)_$(corner).tsv))

$(ECO2_TOP)/route/timing/trim_%.tsv: $(ECO2_TOP_ROUTED).odb $(ECO2_TOP_ROUTED).spef flow/hosur_ldpc/eco2_trim.tcl
	$(call run_pnr,flow/hosur_ldpc/eco2_trim.tcl,$(ECO2_TOP)/route/timing/trim_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) \
	  ECO_START=$(ECO2_TOP_ROUTED).odb ECO_SPEF=$(ECO2_TOP_ROUTED).spef TRIM_DIR=$(ECO2_TOP)/route/timing \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

eco2-top-timing: $(ECO2_TRIM_TABLES) $(ECO2_LAYOUT_TABLES) $(ECO2_TOP_ROUTED).def
	$(ECO2_CONFIG) --layout $(ECO2_TOP)/route/timing --nets $(ECO2_TOP_START).def $(ECO2_TOP_ROUTED).def

# GDS with engine 1.2's, merged as the 1.1 top's
$(ECO2_TOP_STAMPS)/gds.sha256: $(ECO2_TOP_ROUTED).def $(ECO2_ENGINE)/route/$(ENGINE_LEVEL).gds \
                               $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef FORCE
	$(call write_stamp,$(filter-out FORCE,$^) flow/common/gds.py $(ECO2_CELL_GDS),$(shell klayout -v 2>/dev/null))

$(ECO2_TOP_ROUTED).gds: $(ECO2_TOP_STAMPS)/gds.sha256
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO2_TOP_LEFS)" \
	  -rd def=$(ECO2_TOP_ROUTED).def -rd cells="$(ECO2_CELL_GDS) $(ECO2_ENGINE)/route/$(ENGINE_LEVEL).gds" \
	  -rd top=$(TOP_LEVEL) -rd out=$@ -rd empty='fakeram7_.*' -rd blocks=$(ENGINE_LEVEL) > $(ECO2_TOP)/route/gds.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/route/gds.log; rm -f $@; exit 1; }
	grep "^gds:" $(ECO2_TOP)/route/gds.log | tail -3

eco2-top-gds: $(ECO2_TOP_ROUTED).gds

# Timing views and abstract, each corner in a session of its own, on engine 1.2's views
ECO2_TOP_VIEW_SCRIPT ?= flow/hosur_ldpc/abstract_eco2.tcl

$(ECO2_TOP_STAMPS)/views.sha256: $(ECO2_TOP_ROUTED).odb $(ECO2_TOP_ROUTED).spef \
                                 $(foreach corner,$(TOP_CORNERS),$(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_$(corner).lib) FORCE
	$(call write_stamp,$(filter-out FORCE,$^) $(ECO2_TOP_VIEW_SCRIPT) $(TOP_FLOW) constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

$(ECO2_TOP)/abstract/$(TOP_LEVEL)_%.lib: $(ECO2_TOP_STAMPS)/views.sha256
	$(call run_pnr,$(ECO2_TOP_VIEW_SCRIPT),$(ECO2_TOP)/abstract/abstract_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) CORNER=$*)

$(ECO2_TOP)/abstract/$(TOP_LEVEL).lef $(ECO2_TOP)/abstract/$(TOP_LEVEL).sdc: $(ECO2_TOP)/abstract/$(TOP_LEVEL)_slow.lib

eco2-top-views: $(ECO2_TOP_ROUTED).v $(ECO2_TOP_ROUTED).spef $(ECO2_TOP)/abstract/$(TOP_LEVEL).lef \
                $(ECO2_TOP)/abstract/$(TOP_LEVEL).sdc \
                $(foreach corner,$(TOP_CORNERS),$(ECO2_TOP)/abstract/$(TOP_LEVEL)_$(corner).lib)

# Equivalence of the 1.2 routed netlist with the RTL of release 1.1, the engines as boxes
eco2-top-equiv: $(ECO2_TOP_ROUTED).v $(ECO1_TOP)/synth/files.txt
	$(ECO2_ENV) SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_RUN) $(TOP_LEVEL) $(ECO2_TOP_ROUTED).v \
	  $(ECO1_TOP)/synth/files.txt $(ECO2_TOP)/equiv $(ENGINE_LEVEL)

# Picture of the top with the spare groups (red) and the removed buffers' sites (blue)
$(ECO2_TOP)/route/spares.png: $(ECO2_TOP_ROUTED).def $(ECO2_TOP_START).def scripts/eco2_picture.py
	klayout -zz -r scripts/eco2_picture.py -rd start=$(ECO2_TOP_START).def -rd final=$(ECO2_TOP_ROUTED).def \
	  -rd lefs="$(CELL_LEFS) $(ECO2_CELL_LEFS) $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef" -rd out=$@ > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$@
	tail -3 $(@D)/picture.log

eco2-top-picture: $(ECO2_TOP)/route/spares.png
