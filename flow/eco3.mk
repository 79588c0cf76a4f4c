# Release 1.3 (ECO 3): sources and synthesis of the patched top

ECO3 ?= $(BUILD_DIR)/eco3
ECO3_TOP ?= $(ECO3)/$(TOP_LEVEL)
ECO3_DESIGN := designs/hosur_ldpc_eco3.json
ECO3_RTL = $(call json_files,$(ECO3_DESIGN))
ECO3_STAMPS := $(ECO3_TOP)/stamps
ECO3_NETLIST := $(ECO3_TOP)/synth/$(TOP_LEVEL).v
ECO3_ENGINE_VIEW := $(wildcard $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_slow.lib)

.PHONY: eco3-sources eco3-synth

# Apply the ECO 3 patches to copies, the bench's on top of ECO 1's; a patch that does not
# apply exactly fails
$(ECO3)/rtl/collector.sv: rtl/collector.sv eco/eco3_rtl.patch
	@mkdir -p $(@D)
	patch --fuzz=0 --reject-file=- -s -o - rtl/collector.sv < eco/eco3_rtl.patch > $@.new
	mv -f $@.new $@

$(ECO3)/tb/hosur_ldpc_tb.sv: $(ECO1)/tb/hosur_ldpc_tb.sv eco/eco3_tb.patch
	@mkdir -p $(@D)
	patch --fuzz=0 --reject-file=- -s -o - $(ECO1)/tb/hosur_ldpc_tb.sv < eco/eco3_tb.patch > $@.new
	mv -f $@.new $@

eco3-sources: $(ECO1)/rtl/engine_counters.sv $(ECO3)/rtl/collector.sv $(ECO3)/tb/hosur_ldpc_tb.sv

# Synthesis of the patched top, as the 1.1 top's, with engine 1.2's slow view
$(ECO3_STAMPS)/synth.sha256: $(ECO1)/rtl/engine_counters.sv $(ECO3)/rtl/collector.sv FORCE
	$(call write_stamp,$(ECO3_DESIGN) $(ECO3_RTL) $(ECO3_ENGINE_VIEW) constraints/$(TOP_LEVEL).sdc tools/synth.tcl \
	  tools/tools.mk,$(SYNTH_VERSION))

$(ECO3_STAMPS)/synth.done: $(ECO3_STAMPS)/synth.sha256
	$(call run_synth,$(TOP_LEVEL),$(ECO3_RTL),blackbox=$(ENGINE_LEVEL) $(if $(ECO3_ENGINE_VIEW),macro_lib=$(ECO3_ENGINE_VIEW)),$(ECO3))

$(ECO3_NETLIST): $(ECO3_STAMPS)/synth.done
	@test -f $@ || { echo "error: $@ is missing; remove $< to synthesize again"; exit 1; }

eco3-synth: $(ECO3_NETLIST)
