# ECO 1: counter clear on write, on the routed 1.0 top

ECO1 := $(BUILD_DIR)/eco1
ECO1_DESIGN := designs/hosur_ldpc_eco1.json
ECO1_RTL = $(call json_files,$(ECO1_DESIGN))
ECO1_TOP := $(ECO1)/$(TOP_LEVEL)
ECO1_STAMPS := $(ECO1_TOP)/stamps
ECO1_NETLIST := $(ECO1_TOP)/synth/$(TOP_LEVEL).v

.PHONY: eco1-sources eco1-synth

# Apply each patch to a copy of the file it changes; a patch that does not apply exactly fails
$(ECO1)/rtl/engine_counters.sv: rtl/engine_counters.sv eco/eco1_rtl.patch
	@mkdir -p $(@D)
	patch --fuzz=0 --reject-file=- -s -o - rtl/engine_counters.sv < eco/eco1_rtl.patch > $@.new
	mv -f $@.new $@

$(ECO1)/tb/hosur_ldpc_tb.sv: tb/hosur_ldpc_tb.sv eco/eco1_tb.patch
	@mkdir -p $(@D)
	patch --fuzz=0 --reject-file=- -s -o - tb/hosur_ldpc_tb.sv < eco/eco1_tb.patch > $@.new
	mv -f $@.new $@

eco1-sources: $(ECO1)/rtl/engine_counters.sv $(ECO1)/tb/hosur_ldpc_tb.sv

# Synthesis of the patched top, as the 1.0 top's, with the engine's slow view
$(ECO1_STAMPS)/synth.sha256: $(ECO1)/rtl/engine_counters.sv FORCE
	$(call write_stamp,$(ECO1_DESIGN) $(ECO1_RTL) $(ENGINE_VIEW) constraints/$(TOP_LEVEL).sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.sha256
	$(call run_synth,$(TOP_LEVEL),$(ECO1_RTL),blackbox=$(ENGINE_LEVEL) $(if $(ENGINE_VIEW),macro_lib=$(ENGINE_VIEW)),$(ECO1))

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.done
	@test -f $@ || { echo "error: $@ is missing; remove $< to synthesize again"; exit 1; }

eco1-synth: $(ECO1_NETLIST)

# Cones of the changed registers and the counter clock gate's enable, from the patched
# netlist onto the routed 1.0 top, with the count of cells added and removed
ECO1_REGISTERS := u_engine_counters.codewords* u_engine_counters.failures* u_engine_counters.crc_errors* \
                  u_engine_counters.iterations* u_engine_counters.reply_error
ECO1_GATES := u_engine_counters.u_counter_clock_gate*
ECO1_PATCH := $(ECO1_TOP)/eco/patch.txt
ECO1_START := $(TOP)/route/$(TOP_LEVEL)
CELL_LEFS := $(filter %_1x_220121a.lef,$(ENGINE_LEFS))

$(ECO1_PATCH): $(ECO1_NETLIST) $(ECO1_START).v $(TOP_NETLIST) $(ENGINE)/abstract/ldpc_engine.lef scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --new $(ECO1_NETLIST) --start $(ECO1_START).v --reference $(TOP_NETLIST) \
	  --lef $(CELL_LEFS) $(ENGINE)/abstract/ldpc_engine.lef --box $(ENGINE_LEVEL) \
	  --registers $(foreach pattern,$(ECO1_REGISTERS),'$(pattern)') --gates '$(ECO1_GATES)' --prefix eco1 \
	  --patch $@ --count $(ECO1_TOP)/eco/count.txt

# The ECO on the routed 1.0 top, in a build folder whose engine is the 1.0 engine
$(ECO1_STAMPS)/route.sha256: $(ECO1_PATCH) $(ECO1_START).odb FORCE
	$(call write_stamp,$(ECO1_PATCH) $(ECO1_START).odb flow/hosur_ldpc/eco1.tcl $(TOP_FLOW) $(TOP_VIEWS) \
	  constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

$(ECO1_TOP)/route/$(TOP_LEVEL).odb: $(ECO1_STAMPS)/route.sha256
	@mkdir -p $(ECO1)
	ln -sfn ../$(ENGINE_LEVEL) $(ECO1)/$(ENGINE_LEVEL)
	$(call run_pnr,flow/hosur_ldpc/eco1.tcl,$(ECO1_TOP)/route/route.log,BUILD_DIR=$(ECO1) ECO_START=$(ECO1_START).odb \
	  ECO_PATCH=$(ECO1_PATCH))

$(ECO1_TOP)/route/$(TOP_LEVEL).def $(ECO1_TOP)/route/$(TOP_LEVEL).v $(ECO1_TOP)/route/$(TOP_LEVEL)_power.v \
$(ECO1_TOP)/route/$(TOP_LEVEL).spef: $(ECO1_TOP)/route/$(TOP_LEVEL).odb

.PHONY: eco1-cones eco1-route
eco1-cones: $(ECO1_PATCH)
eco1-route: $(ECO1_TOP)/route/$(TOP_LEVEL).odb
