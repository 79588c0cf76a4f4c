# ECO 4: settings of the power recovery pass on the routed engine 1.2

ECO4 ?= $(BUILD_DIR)/eco4
ECO4_ENGINE ?= $(ECO4)/$(ENGINE_LEVEL)
ECO4_ENGINE_START := $(ECO2_ENGINE_ROUTED)

# The start holds RVT spares, so the pass reads the RVT views as release 1.2's stages do
ECO4_ENV := $(ECO2_ENV)
