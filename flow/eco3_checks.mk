# Own checks of the 1.3 top

ECO3_CHECK_DIR ?= $(ECO3_TOP)/checks
ECO3_USED_SPARES := $(ECO3_TOP)/eco/used_spares.txt
ECO3_TOP_SPARE_LIST := $(ECO3_CHECK_DIR)/spares/spare_cells.txt

# The design description names the patched copies in the default build folders, so take
# them from this build's ECO folders instead
ECO3_CHECK_RTL = $(patsubst build/eco3/%,$(ECO3)/%,$(patsubst build/eco1/%,$(ECO1)/%,$(ECO3_RTL)))

.PHONY: eco3-check eco3-top-ir eco3-top-ir-power eco3-spare-report eco3-spare-report-selftest eco3-check-targets \
        eco3-flat-timing eco3-memory-vias eco3-scan-shift eco3-xcheck eco3-xcheck-netlist eco3-bump-sources-check

# Start the static drop first, since it takes longest
eco3-check: eco3-top-ir eco3-spare-report eco3-spare-report-selftest eco3-check-targets eco3-flat-timing \
            eco3-memory-vias eco3-scan-shift eco3-xcheck eco3-xcheck-netlist eco3-bump-sources-check

$(ECO3_CHECK_DIR):
	mkdir -p $@

# Spare cells of the 1.3 top: the used cells on design nets, every other spare tied as in
# release 1.2, and the list of unused spares that the scan check skips
$(ECO3_TOP_SPARE_LIST): scripts/eco3_spare_report.py scripts/spare_report.py scripts/scan_shift.py \
                        scripts/check_floorplan.py $(wildcard $(ECO3_TOP_ROUTED).v $(ECO3_TOP_ROUTED).def $(ECO3_USED_SPARES))
	@$(call require_files,$(ECO3_TOP_ROUTED).v $(ECO3_TOP_ROUTED).def $(ECO3_USED_SPARES))
	python3 scripts/eco3_spare_report.py $(TOP_LEVEL) $(ECO3_TOP_ROUTED).v --used $(ECO3_USED_SPARES) \
	  --def $(ECO3_TOP_ROUTED).def --out $(@D)

eco3-spare-report: $(ECO3_TOP_SPARE_LIST)
	@grep -H "^Result" $(dir $<)spare_report.txt

# Check that a used input left on a tie, a used output open or tied, an unused spare off its
# tie, a used cell left out of the list and a listed design or tie cell each fail
eco3-spare-report-selftest: $(wildcard $(ECO3_TOP_ROUTED).v $(ECO3_USED_SPARES))
	@$(call require_files,$(ECO3_TOP_ROUTED).v $(ECO3_USED_SPARES))
	python3 scripts/eco3_spare_report.py $(TOP_LEVEL) $(ECO3_TOP_ROUTED).v --used $(ECO3_USED_SPARES) --selftest \
	  --work $(ECO3_CHECK_DIR)/spares/selftest

# Flat timing of the 1.3 top with its eight 1.2 engines, both modes at SS and FF, against
# the release's own bounds, with the port budgets counted as in the top's own timing
$(eval $(call flat_timing_rules,$(ECO3_CHECK_DIR)/flat,$(ECO3_TOP_ROUTED),$(ECO2_ENGINE_ROUTED),FLAT_SETUP_LIMIT_PS=10 FLAT_HOLD_LIMIT_PS=3 FLAT_PORT_REFERENCE=$(ECO3_TOP)/route/timing/reference_$$*.txt $(ECO2_ENV)))

eco3-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO3_CHECK_DIR)/flat/timing_$(run).txt)

# The top's timing of each corner and mode names the registers of its port budgets
$(foreach run,$(FLAT_RUNS),$(ECO3_CHECK_DIR)/flat/timing_$(run).txt): $(ECO3_TRIM_TABLES)

# Scan shift through every chain, with the unused spares of the top and engine 1.2's
# spares skipped
$(eval $(call scan_shift_top,eco3-scan-shift,$(ECO3_TOP_ROUTED).v,$(ECO3_CHECK_DIR)/scan_shift,$(ECO2_ENGINE_ROUTED).v,--spares $(ECO3_TOP_SPARE_LIST) --engine-spares $(ECO2_ENGINE_SPARE_LIST)))

eco3-scan-shift: $(ECO3_TOP_SPARE_LIST) $(ECO2_ENGINE_SPARE_LIST)

# Four-state reset on the RTL of ECO 1 and ECO 3, and on the 1.3 netlist
$(eval $(call xcheck_top,eco3-xcheck,$$(ECO3_CHECK_RTL),eco3-xcheck-netlist,$(ECO3_TOP_ROUTED).v,$(ECO3_CHECK_DIR)/xcheck,$(ECO2_ENGINE_ROUTED).v))

eco3-xcheck: $(ECO1)/rtl/engine_counters.sv $(ECO3)/rtl/collector.sv

# Utilization, channels and SLVT share, with engine 1.2 through the ECO folder's link
eco3-check-targets: scripts/check_targets.py scripts/check_floorplan.py \
                    $(wildcard $(ECO3)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL).def $(ECO3_TOP_ROUTED).def)
	@$(call require_files,$(ECO3)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL).def $(ECO3_TOP_ROUTED).def \
	  $(ECO3)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL).lef)
	python3 scripts/check_targets.py --build $(ECO3)

# Memory vias in the 1.2 engine's layout, which release 1.3 keeps
eco3-memory-vias: $(wildcard $(ECO2_ENGINE_ROUTED).gds $(ECO2_ENGINE_ROUTED).def)
	@$(call require_files,$(ECO2_ENGINE_ROUTED).gds $(ECO2_ENGINE_ROUTED).def)
	python3 scripts/check_memory_vias.py --gds $(ECO2_ENGINE_ROUTED).gds --def $(ECO2_ENGINE_ROUTED).def \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# Static drop on the 1.0 grid and bumps, with the 1.2 engine's sign-off power. A missing row
# leaves the power empty, which the rule stops on.
ECO3_POWER_ROW := ldpc_engine_eco2

eco3-top-ir: ENGINE_POWER_MW = $(shell awk -F, '$$1 == "$(ECO3_POWER_ROW)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

$(eval $(call top_ir_rule,eco3-top-ir,$(ECO3_TOP_ROUTED),$(ECO3_CHECK_DIR),IR_ROUTE_DIR=$(ECO3_TOP)/route IR_DIR=$(ECO3_CHECK_DIR)/ir $(ECO2_ENV)))

eco3-top-ir: eco3-top-ir-power | $(ECO3_CHECK_DIR)

eco3-top-ir-power:
	@echo "top_ir: engine power from the $(ECO3_POWER_ROW) row of runs/signoff.csv"

# Feed points of the 1.3 top's sign-off, which keeps the 1.0 bumps
eco3-bump-sources-check: $(BUILD_DIR)/hosur_ldpc/power/hosur_ldpc.odb
	@test -f $(ECO3_TOP_CONFIG) || { echo "error: $(ECO3_TOP_CONFIG) is missing"; exit 1; }
	python3 scripts/bump_sources.py $(BUMP_FEEDS) $(ECO3_TOP_CONFIG) --note "$(BUMP_NOTE)" --check
