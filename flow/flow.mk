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

.PHONY: engine-place engine-abstract top-place place pictures check-floorplan

# Engine stages
$(ENGINE)/floorplan/ldpc_engine.odb: $(ENGINE)/synth/ldpc_engine.v constraints/ldpc_engine.sdc \
                                     flow/ldpc_engine/floorplan.tcl $(ENGINE_FLOW)
	$(call run_pnr,flow/ldpc_engine/floorplan.tcl,$(ENGINE)/floorplan/floorplan.log)

$(ENGINE)/power/ldpc_engine.odb: $(ENGINE)/floorplan/ldpc_engine.odb flow/ldpc_engine/power.tcl
	$(call run_pnr,flow/ldpc_engine/power.tcl,$(ENGINE)/power/power.log)

$(ENGINE)/place/ldpc_engine.odb: $(ENGINE)/power/ldpc_engine.odb flow/ldpc_engine/place.tcl
	$(call run_pnr,flow/ldpc_engine/place.tcl,$(ENGINE)/place/place.log)

$(ENGINE)/place/ldpc_engine.def: $(ENGINE)/place/ldpc_engine.odb

# Write each corner's timing view in a session of its own
$(ENGINE)/abstract/ldpc_engine_%.lib: $(ENGINE)/place/ldpc_engine.odb flow/ldpc_engine/abstract.tcl
	$(call run_pnr,flow/ldpc_engine/abstract.tcl,$(ENGINE)/abstract/abstract_$*.log,CORNER=$*)

$(ENGINE)/abstract/ldpc_engine.lef: $(ENGINE)/abstract/ldpc_engine_slow.lib

engine-place: $(ENGINE)/place/ldpc_engine.odb
engine-abstract: $(ENGINE)/abstract/ldpc_engine.lef $(ENGINE)/abstract/ldpc_engine_fast.lib \
                 $(ENGINE)/abstract/ldpc_engine_typ.lib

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

# Pictures of the placed levels
$(ENGINE)/place/ldpc_engine.png: $(ENGINE)/place/ldpc_engine.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

$(TOP)/place/hosur_ldpc.png: $(TOP)/place/hosur_ldpc.def $(ENGINE)/abstract/ldpc_engine.lef flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(ENGINE)/abstract/ldpc_engine.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

pictures: $(ENGINE)/place/ldpc_engine.png $(TOP)/place/hosur_ldpc.png

# Floorplan and scan targets of both placed levels
check-floorplan: $(ENGINE)/place/ldpc_engine.def $(TOP)/place/hosur_ldpc.def
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)
