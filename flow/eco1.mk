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
ECO1_CONFIG := signoff/hosur_ldpc_eco1.toml
ECO1_START := $(TOP)/route/$(TOP_LEVEL)
CELL_LEFS := $(filter %_1x_220121a.lef,$(ENGINE_LEFS))

$(ECO1_PATCH): $(ECO1_NETLIST) $(ECO1_START).v $(TOP_NETLIST) $(ENGINE)/abstract/ldpc_engine.lef scripts/eco_cones.py \
               $(ECO1_CONFIG)
	@mkdir -p $(@D)
	$(ECO1_CONES) --check

# The ECO on the routed 1.0 top, in a build folder whose engine is the 1.0 engine
$(ECO1_STAMPS)/route.sha256: $(ECO1_PATCH) $(ECO1_START).odb FORCE
	$(call write_stamp,$(ECO1_PATCH) $(ECO1_START).odb flow/hosur_ldpc/eco1.tcl $(TOP_FLOW) $(ECO_HOOKS) $(TOP_VIEWS) \
	  constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

$(ECO1_TOP)/route/$(TOP_LEVEL).odb: $(ECO1_STAMPS)/route.sha256
	@mkdir -p $(ECO1)
	ln -sfn ../$(ENGINE_LEVEL) $(ECO1)/$(ENGINE_LEVEL)
	$(call run_pnr,flow/hosur_ldpc/eco1.tcl,$(ECO1_TOP)/route/route.log,BUILD_DIR=$(ECO1) PNR_HOOKS=$(ECO_HOOKS) \
	  ECO_START=$(ECO1_START).odb ECO_PATCH=$(ECO1_PATCH))

$(ECO1_TOP)/route/$(TOP_LEVEL).def $(ECO1_TOP)/route/$(TOP_LEVEL).v $(ECO1_TOP)/route/$(TOP_LEVEL)_power.v \
$(ECO1_TOP)/route/$(TOP_LEVEL).spef: $(ECO1_TOP)/route/$(TOP_LEVEL).odb

.PHONY: eco1-cones eco1-route
eco1-cones: $(ECO1_PATCH)
eco1-route: $(ECO1_TOP)/route/$(TOP_LEVEL).odb

# Write the sign-off configuration's frozen items and goals from the count, or check them
ECO1_CONES = python3 scripts/eco_cones.py --new $(ECO1_NETLIST) --start $(ECO1_START).v --reference $(TOP_NETLIST) \
  --lef $(CELL_LEFS) $(ENGINE)/abstract/ldpc_engine.lef --box $(ENGINE_LEVEL) \
  --registers $(foreach pattern,$(ECO1_REGISTERS),'$(pattern)') --gates '$(ECO1_GATES)' --prefix eco1 \
  --patch $(ECO1_PATCH) --count $(ECO1_TOP)/eco/count.txt --config $(ECO1_CONFIG) --start-def $(ECO1_START).def

.PHONY: eco1-config eco1-config-check
eco1-config: $(ECO1_NETLIST) $(ECO1_START).v $(TOP_NETLIST)
	@mkdir -p $(ECO1_TOP)/eco
	$(ECO1_CONES)

eco1-config-check: $(ECO1_NETLIST) $(ECO1_START).v $(TOP_NETLIST)
	@mkdir -p $(ECO1_TOP)/eco
	$(ECO1_CONES) --check

# GDS of the ECO top with the 1.0 engine's, merged as the 1.0 top's
ECO1_ROUTED := $(ECO1_TOP)/route/$(TOP_LEVEL)

$(ECO1_STAMPS)/gds.sha256: $(ECO1_ROUTED).def $(ENGINE)/route/ldpc_engine.gds FORCE
	$(call write_stamp,$(filter-out FORCE,$^) flow/common/gds.py,$(shell klayout -v 2>/dev/null))

$(ECO1_ROUTED).gds: $(ECO1_STAMPS)/gds.sha256
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd def=$(ECO1_ROUTED).def -rd cells="$(TOP_CELL_GDS)" -rd top=$(TOP_LEVEL) \
	  -rd out=$@ -rd empty='fakeram7_.*' -rd blocks=$(ENGINE_LEVEL) > $(ECO1_TOP)/route/gds.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/route/gds.log; rm -f $@; exit 1; }
	grep "^gds:" $(ECO1_TOP)/route/gds.log | tail -3

# Timing views and abstract of the ECO top, each corner in a session of its own
$(ECO1_STAMPS)/views.sha256: $(ECO1_ROUTED).odb FORCE
	$(call write_stamp,$< $(ECO1_ROUTED).spef flow/hosur_ldpc/abstract.tcl $(TOP_FLOW) \
	  $(foreach corner,$(TOP_CORNERS),$(ENGINE)/abstract/ldpc_engine_$(corner).lib) constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

$(ECO1_TOP)/abstract/$(TOP_LEVEL)_%.lib: $(ECO1_STAMPS)/views.sha256
	$(call run_pnr,flow/hosur_ldpc/abstract.tcl,$(ECO1_TOP)/abstract/abstract_$*.log,BUILD_DIR=$(ECO1) CORNER=$*)

$(ECO1_TOP)/abstract/$(TOP_LEVEL).lef $(ECO1_TOP)/abstract/$(TOP_LEVEL).sdc: $(ECO1_TOP)/abstract/$(TOP_LEVEL)_slow.lib

# Equivalence of the ECO's routed netlist with the patched RTL
$(ECO1_TOP)/synth/files.txt: $(ECO1_NETLIST)

.PHONY: eco1-gds eco1-views eco1-equiv
eco1-gds: $(ECO1_ROUTED).gds
eco1-views: $(ECO1_ROUTED).v $(ECO1_ROUTED).spef $(ECO1_TOP)/abstract/$(TOP_LEVEL).lef $(ECO1_TOP)/abstract/$(TOP_LEVEL).sdc \
            $(foreach corner,$(TOP_CORNERS),$(ECO1_TOP)/abstract/$(TOP_LEVEL)_$(corner).lib)

eco1-equiv: $(ECO1_ROUTED).v $(ECO1_TOP)/synth/files.txt
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_RUN) $(TOP_LEVEL) $(ECO1_ROUTED).v \
	  $(ECO1_TOP)/synth/files.txt $(ECO1_TOP)/equiv $(ENGINE_LEVEL)

# Picture of the east strip with the copied cones (red) and the repair's buffers (orange)
$(ECO1_TOP)/route/east_strip.png: $(ECO1_ROUTED).def $(ECO1_START).def scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd start=$(ECO1_START).def -rd final=$(ECO1_ROUTED).def \
	  -rd lefs="$(CELL_LEFS) $(ENGINE)/abstract/ldpc_engine.lef" -rd prefix=eco1_ -rd out=$@ > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$@
	tail -3 $(@D)/picture.log

.PHONY: eco1-picture
eco1-picture: $(ECO1_TOP)/route/east_strip.png
