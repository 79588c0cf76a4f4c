# Layout of the engine and the cluster

include tools/pnr.mk

BUILD_DIR ?= build
THREADS ?= 4
export BUILD_DIR THREADS

ENGINE := $(BUILD_DIR)/ldpc_engine
TOP := $(BUILD_DIR)/hosur_ldpc
COMMON_FLOW := $(wildcard flow/common/*.tcl) $(PNR_HOOKS)
ENGINE_FLOW := $(COMMON_FLOW) flow/ldpc_engine/setup.tcl
TOP_FLOW := $(COMMON_FLOW) flow/hosur_ldpc/setup.tcl

.PHONY: engine-place engine-cts engine-route engine-gds engine-views engine-abstract top-place place \
        top-cts top-route top-gds top-views \
        pictures check-floorplan

# Engine stages
$(ENGINE)/floorplan/ldpc_engine.odb: $(ENGINE)/synth/ldpc_engine.v constraints/ldpc_engine.sdc \
                                     flow/ldpc_engine/floorplan.tcl $(ENGINE_FLOW)
	$(call run_pnr,flow/ldpc_engine/floorplan.tcl,$(ENGINE)/floorplan/floorplan.log)

$(ENGINE)/power/ldpc_engine.odb: $(ENGINE)/floorplan/ldpc_engine.odb flow/ldpc_engine/power.tcl
	$(call run_pnr,flow/ldpc_engine/power.tcl,$(ENGINE)/power/power.log)

$(ENGINE)/place/ldpc_engine.odb: $(ENGINE)/power/ldpc_engine.odb flow/ldpc_engine/place.tcl
	$(call run_pnr,flow/ldpc_engine/place.tcl,$(ENGINE)/place/place.log)

$(ENGINE)/place/ldpc_engine.def: $(ENGINE)/place/ldpc_engine.odb

# Clock tree, routing, GDS and hand-off views. Each stage reruns when the sha256 of its
# inputs changes (write_stamp).
ENGINE_STAGE_STAMPS := $(ENGINE)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ENGINE_CORNERS := slow typ fast

$(ENGINE_STAGE_STAMPS)/clock.sha256: $(ENGINE)/place/ldpc_engine.odb FORCE
	$(call write_stamp,$< flow/ldpc_engine/clock.tcl $(ENGINE_FLOW) constraints/ldpc_engine.sdc,$(PNR_VERSION))

$(ENGINE)/clock/ldpc_engine.odb: $(ENGINE_STAGE_STAMPS)/clock.sha256
	$(call run_pnr,flow/ldpc_engine/clock.tcl,$(ENGINE)/clock/clock.log)

$(ENGINE)/clock/ldpc_engine.def: $(ENGINE)/clock/ldpc_engine.odb

# Skew and insertion delay of the tree, one corner a session
$(ENGINE)/clock/clock_tree_%.txt: $(ENGINE)/clock/ldpc_engine.def scripts/clock_tree.tcl
	CORNER=$* CLOCK_DEF=$< openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^figure\|^clock_tree" $@.log > $@
	cat $@

# The same on the routed wires
$(ENGINE)/route/clock_tree_%.txt: $(ENGINE)/route/ldpc_engine.def $(ENGINE)/route/ldpc_engine.spef scripts/clock_tree.tcl
	CORNER=$* CLOCK_DEF=$< CLOCK_SPEF=$(ENGINE)/route/ldpc_engine.spef openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^figure\|^clock_tree" $@.log > $@
	cat $@

$(ENGINE_STAGE_STAMPS)/route.sha256: $(ENGINE)/clock/ldpc_engine.odb FORCE
	$(call write_stamp,$< flow/ldpc_engine/route.tcl $(ENGINE_FLOW) constraints/ldpc_engine.sdc,$(PNR_VERSION))

$(ENGINE)/route/ldpc_engine.odb: $(ENGINE_STAGE_STAMPS)/route.sha256
	$(call run_pnr,flow/ldpc_engine/route.tcl,$(ENGINE)/route/route.log)

$(ENGINE)/route/ldpc_engine.def $(ENGINE)/route/ldpc_engine.v $(ENGINE)/route/ldpc_engine.spef: \
  $(ENGINE)/route/ldpc_engine.odb

# Merge the cells' layouts; the record memory has none and stays a black box
ENGINE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
ENGINE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(ENGINE_STAGE_STAMPS)/gds.sha256: $(ENGINE)/route/ldpc_engine.def FORCE
	$(call write_stamp,$< flow/common/gds.py,$(shell klayout -v 2>/dev/null))

$(ENGINE)/route/ldpc_engine.gds: $(ENGINE_STAGE_STAMPS)/gds.sha256
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ENGINE_LEFS)" \
	  -rd def=$(ENGINE)/route/ldpc_engine.def -rd cells="$(ENGINE_CELL_GDS)" -rd top=ldpc_engine \
	  -rd out=$@ -rd empty='fakeram7_.*' > $(ENGINE)/route/gds.log 2>&1 || { tail -20 $(ENGINE)/route/gds.log; rm -f $@; exit 1; }
	grep "^gds:" $(ENGINE)/route/gds.log | tail -3

# Write each corner's timing view in a session of its own, from the routed engine
$(ENGINE_STAGE_STAMPS)/views.sha256: $(ENGINE)/route/ldpc_engine.odb FORCE
	$(call write_stamp,$< $(ENGINE)/route/ldpc_engine.spef flow/ldpc_engine/abstract.tcl $(ENGINE_FLOW) \
	  constraints/ldpc_engine.sdc,$(PNR_VERSION))

$(ENGINE)/abstract/ldpc_engine_%.lib: $(ENGINE_STAGE_STAMPS)/views.sha256
	$(call run_pnr,flow/ldpc_engine/abstract.tcl,$(ENGINE)/abstract/abstract_$*.log,CORNER=$* ABSTRACT_SOURCE=route)

$(ENGINE)/abstract/ldpc_engine.lef: $(ENGINE)/abstract/ldpc_engine_slow.lib

engine-place: $(ENGINE)/place/ldpc_engine.odb
engine-cts: $(ENGINE)/clock/ldpc_engine.odb $(foreach corner,slow fast,$(ENGINE)/clock/clock_tree_$(corner).txt)
engine-route: $(ENGINE)/route/ldpc_engine.odb $(foreach corner,slow fast,$(ENGINE)/route/clock_tree_$(corner).txt)
engine-gds: $(ENGINE)/route/ldpc_engine.gds
engine-views: $(ENGINE)/abstract/ldpc_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/abstract/ldpc_engine_$(corner).lib)
engine-abstract: engine-views

# Cluster stages
TOP_VIEWS := $(ENGINE)/abstract/ldpc_engine.lef $(ENGINE)/abstract/ldpc_engine_slow.lib \
             $(ENGINE)/abstract/ldpc_engine_fast.lib

$(TOP)/floorplan/hosur_ldpc.odb: $(TOP)/synth/hosur_ldpc.v constraints/hosur_ldpc.sdc $(TOP_VIEWS) \
                                 flow/hosur_ldpc/floorplan.tcl $(TOP_FLOW)
	$(call run_pnr,flow/hosur_ldpc/floorplan.tcl,$(TOP)/floorplan/floorplan.log)

$(TOP)/power/hosur_ldpc.odb: $(TOP)/floorplan/hosur_ldpc.odb flow/hosur_ldpc/power.tcl
	$(call run_pnr,flow/hosur_ldpc/power.tcl,$(TOP)/power/power.log)

$(TOP)/place/hosur_ldpc.odb: $(TOP)/power/hosur_ldpc.odb flow/hosur_ldpc/place.tcl
	$(call run_pnr,flow/hosur_ldpc/place.tcl,$(TOP)/place/place.log)

$(TOP)/place/hosur_ldpc.def: $(TOP)/place/hosur_ldpc.odb

top-place: $(TOP)/place/hosur_ldpc.odb
place: engine-place top-place

# Cluster clock tree, routing, GDS and hand-off views, rerun on the sha256 of their inputs
TOP_STAGE_STAMPS := $(TOP)/stamps
TOP_CORNERS := slow typ fast
TOP_CLOCK_CORNERS := slow fast

$(TOP_STAGE_STAMPS)/clock.sha256: $(TOP)/place/hosur_ldpc.odb FORCE
	$(call write_stamp,$< flow/hosur_ldpc/clock.tcl $(TOP_FLOW) $(TOP_VIEWS) constraints/hosur_ldpc.sdc,$(PNR_VERSION))

$(TOP)/clock/hosur_ldpc.odb: $(TOP_STAGE_STAMPS)/clock.sha256
	$(call run_pnr,flow/hosur_ldpc/clock.tcl,$(TOP)/clock/clock.log)

$(TOP)/clock/hosur_ldpc.def: $(TOP)/clock/hosur_ldpc.odb

# Skew, insertion delay and the engines' balance, one corner a session
$(TOP)/clock/clock_tree_%.txt: $(TOP)/clock/hosur_ldpc.def $(TOP_VIEWS) scripts/clock_tree.tcl
	CLOCK_LEVEL=hosur_ldpc CORNER=$* CLOCK_DEF=$< openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^figure\|^clock_tree" $@.log > $@
	cat $@

$(TOP)/route/clock_tree_%.txt: $(TOP)/route/hosur_ldpc.def $(TOP)/route/hosur_ldpc.spef $(TOP_VIEWS) scripts/clock_tree.tcl
	CLOCK_LEVEL=hosur_ldpc CORNER=$* CLOCK_DEF=$< CLOCK_SPEF=$(TOP)/route/hosur_ldpc.spef openroad -no_init -no_splash \
	  -threads $(THREADS) -exit scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^figure\|^clock_tree" $@.log > $@
	cat $@

$(TOP_STAGE_STAMPS)/route.sha256: $(TOP)/clock/hosur_ldpc.odb FORCE
	$(call write_stamp,$< flow/hosur_ldpc/route.tcl $(TOP_FLOW) $(TOP_VIEWS) constraints/hosur_ldpc.sdc,$(PNR_VERSION))

$(TOP)/route/hosur_ldpc.odb: $(TOP_STAGE_STAMPS)/route.sha256
	$(call run_pnr,flow/hosur_ldpc/route.tcl,$(TOP)/route/route.log)

$(TOP)/route/hosur_ldpc.def $(TOP)/route/hosur_ldpc.v $(TOP)/route/hosur_ldpc_power.v $(TOP)/route/hosur_ldpc.spef: \
  $(TOP)/route/hosur_ldpc.odb

# Merge the engine's layout and the cells' layouts into the routed top; the record memory
# inside the engine has none and stays a black box
TOP_LEFS := $(ENGINE_LEFS) $(ENGINE)/abstract/ldpc_engine.lef
TOP_CELL_GDS := $(ENGINE_CELL_GDS) $(ENGINE)/route/ldpc_engine.gds

$(TOP_STAGE_STAMPS)/gds.sha256: $(TOP)/route/hosur_ldpc.def $(ENGINE)/route/ldpc_engine.gds FORCE
	$(call write_stamp,$(filter-out FORCE,$^) flow/common/gds.py,$(shell klayout -v 2>/dev/null))

$(TOP)/route/hosur_ldpc.gds: $(TOP_STAGE_STAMPS)/gds.sha256
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd def=$(TOP)/route/hosur_ldpc.def -rd cells="$(TOP_CELL_GDS)" -rd top=hosur_ldpc \
	  -rd out=$@ -rd empty='fakeram7_.*' -rd blocks=ldpc_engine > $(TOP)/route/gds.log 2>&1 || { tail -20 $(TOP)/route/gds.log; rm -f $@; exit 1; }
	grep "^gds:" $(TOP)/route/gds.log | tail -3

# Write each corner's timing view in a session of its own, from the routed top
$(TOP_STAGE_STAMPS)/views.sha256: $(TOP)/route/hosur_ldpc.odb FORCE
	$(call write_stamp,$< $(TOP)/route/hosur_ldpc.spef flow/hosur_ldpc/abstract.tcl $(TOP_FLOW) \
	  $(foreach corner,$(TOP_CORNERS),$(ENGINE)/abstract/ldpc_engine_$(corner).lib) constraints/hosur_ldpc.sdc,$(PNR_VERSION))

$(TOP)/abstract/hosur_ldpc_%.lib: $(TOP_STAGE_STAMPS)/views.sha256
	$(call run_pnr,flow/hosur_ldpc/abstract.tcl,$(TOP)/abstract/abstract_$*.log,CORNER=$*)

$(TOP)/abstract/hosur_ldpc.lef $(TOP)/abstract/hosur_ldpc.sdc: $(TOP)/abstract/hosur_ldpc_slow.lib

top-cts: $(TOP)/clock/hosur_ldpc.odb $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP)/clock/clock_tree_$(corner).txt)
top-route: $(TOP)/route/hosur_ldpc.odb $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP)/route/clock_tree_$(corner).txt)
top-gds: $(TOP)/route/hosur_ldpc.gds
top-views: $(TOP)/route/hosur_ldpc.v $(TOP)/route/hosur_ldpc.spef $(TOP)/abstract/hosur_ldpc.lef \
           $(TOP)/abstract/hosur_ldpc.sdc $(foreach corner,$(TOP_CORNERS),$(TOP)/abstract/hosur_ldpc_$(corner).lib)

# Pictures of the placed levels
$(ENGINE)/place/ldpc_engine.png: $(ENGINE)/place/ldpc_engine.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

$(TOP)/place/hosur_ldpc.png: $(TOP)/place/hosur_ldpc.def $(ENGINE)/abstract/ldpc_engine.lef flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(ENGINE)/abstract/ldpc_engine.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

$(ENGINE)/route/ldpc_engine.png: $(ENGINE)/route/ldpc_engine.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=600 IMAGE_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1
	convert $@ -colors 64 PNG8:$@

$(TOP)/route/hosur_ldpc.png: $(TOP)/route/hosur_ldpc.def $(ENGINE)/abstract/ldpc_engine.lef scripts/layout_picture.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(ENGINE)/abstract/ldpc_engine.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(@D)/image.log 2>&1
	convert $@ -colors 64 PNG8:$@

pictures: $(ENGINE)/place/ldpc_engine.png $(ENGINE)/route/ldpc_engine.png $(TOP)/place/hosur_ldpc.png \
          $(TOP)/route/hosur_ldpc.png

# Floorplan and scan targets of both placed levels
check-floorplan: $(ENGINE)/place/ldpc_engine.def $(TOP)/place/hosur_ldpc.def
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)
