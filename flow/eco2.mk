# Release 1.2 (ECO 2): settings that its stages, checks and hand-off share

ECO2 ?= $(BUILD_DIR)/eco2
ECO2_ENGINE ?= $(ECO2)/$(ENGINE_LEVEL)
ECO2_TOP ?= $(ECO2)/$(TOP_LEVEL)

# The spare cells are RVT, so every step on a 1.2 level reads the RVT views beside the
# released flavours. The released stages keep LVT and SLVT alone.
ECO2_FLAVORS := LVT SLVT RVT
ECO2_ENV := ASAP7_USE_VT="$(ECO2_FLAVORS)" EQUIV_FLAVORS="$(ECO2_FLAVORS)"
ECO2_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ECO2_ENGINE_LEFS := $(ENGINE_LEFS) $(ECO2_CELL_LEFS)
ECO2_CELL_GDS := $(ENGINE_CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
