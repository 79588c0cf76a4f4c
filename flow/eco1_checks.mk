# Own checks of the ECO 1 top

ECO1_ENGINE := $(ECO1)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL)

# The design description names the patched copy in the default build folder, so take it
# from this build's ECO folder instead
ECO1_CHECK_RTL = $(patsubst build/eco1/%,$(ECO1)/%,$(ECO1_RTL))

.PHONY: eco1-check eco1-top-ir eco1-check-targets eco1-flat-timing eco1-memory-vias eco1-scan-shift \
        eco1-xcheck eco1-xcheck-netlist eco1-bump-sources-check

# Start the static drop first, since it takes longest
eco1-check: eco1-top-ir eco1-check-targets eco1-flat-timing eco1-memory-vias eco1-scan-shift eco1-xcheck \
            eco1-xcheck-netlist eco1-bump-sources-check

# Static drop on the 1.0 grid, which the ECO keeps, so the bump feeds and the engine's
# abstract come from the 1.0 build and only the routed layout from the ECO's
$(eval $(call top_ir_rule,eco1-top-ir,$(ECO1_ROUTED),$(ECO1_TOP),IR_ROUTE_DIR=$(ECO1_TOP)/route IR_DIR=$(ECO1_TOP)/ir))

# Utilization, channels and SLVT share, with the engine through the ECO folder's link
eco1-check-targets: scripts/check_targets.py scripts/check_floorplan.py $(wildcard $(ECO1_ENGINE).def $(ECO1_ROUTED).def)
	@$(call require_files,$(ECO1_ENGINE).def $(ECO1_ROUTED).def $(ECO1)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL).lef)
	python3 scripts/check_targets.py --build $(ECO1)

# Flat timing with the eight engines, both modes at SS and FF
$(eval $(call flat_timing_rules,$(ECO1_TOP)/flat,$(ECO1_ROUTED)))

eco1-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO1_TOP)/flat/timing_$(run).txt)

# Memory vias in the engine's layout, which the ECO's layout takes unchanged
eco1-memory-vias: $(wildcard $(ECO1_ENGINE).gds $(ECO1_ENGINE).def)
	@$(call require_files,$(ECO1_ENGINE).gds $(ECO1_ENGINE).def)
	python3 scripts/check_memory_vias.py --gds $(ECO1_ENGINE).gds --def $(ECO1_ENGINE).def --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# Scan shift through every chain of the routed top and its engines
$(eval $(call scan_shift_top,eco1-scan-shift,$(ECO1_ROUTED).v,$(ECO1_TOP)/scan_shift))

# Four-state reset on the patched RTL and on the routed netlist
$(eval $(call xcheck_top,eco1-xcheck,$$(ECO1_CHECK_RTL),eco1-xcheck-netlist,$(ECO1_ROUTED).v,$(ECO1_TOP)/xcheck))

eco1-xcheck: $(ECO1)/rtl/engine_counters.sv

# The ECO's sign-off feeds the grid at the 1.0 bumps
eco1-bump-sources-check: $(BUILD_DIR)/hosur_ldpc/power/hosur_ldpc.odb
	python3 scripts/bump_sources.py $(BUMP_FEEDS) signoff/hosur_ldpc_eco1.toml --note "$(BUMP_NOTE)" --check
