# Own checks of the 1.2 levels

ECO2 ?= $(BUILD_DIR)/eco2
ECO2_CHECK_DIR ?= $(ECO2)
ECO2_ENGINE_ROUTED := $(ECO2)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL)
ECO2_TOP_ROUTED := $(ECO2)/$(TOP_LEVEL)/route/$(TOP_LEVEL)
ECO2_ENGINE_SPARE_LIST := $(ECO2_CHECK_DIR)/$(ENGINE_LEVEL)/spares/spare_cells.txt
ECO2_TOP_SPARE_LIST := $(ECO2_CHECK_DIR)/$(TOP_LEVEL)/spares/spare_cells.txt
ECO2_TOP_CONFIG ?= signoff/hosur_ldpc_eco2.toml

.PHONY: eco2-check eco2-top-ir eco2-top-ir-power eco2-spare-report eco2-spare-report-selftest eco2-check-targets \
        eco2-flat-timing eco2-memory-vias eco2-scan-shift eco2-scan-shift-engine eco2-scan-shift-selftest \
        eco2-xcheck eco2-xcheck-netlist eco2-bump-sources-check

# Start the static drop first, since it takes longest
eco2-check: eco2-top-ir eco2-spare-report eco2-spare-report-selftest eco2-check-targets eco2-flat-timing \
            eco2-memory-vias eco2-scan-shift eco2-scan-shift-engine eco2-scan-shift-selftest eco2-xcheck \
            eco2-xcheck-netlist eco2-bump-sources-check

$(ECO2_CHECK_DIR)/$(ENGINE_LEVEL) $(ECO2_CHECK_DIR)/$(TOP_LEVEL):
	mkdir -p $@

# Spare cells of each level, with the list of spare gates and flops that the scan check skips
define spare_report_rules
$(ECO2_CHECK_DIR)/$(1)/spares/spare_cells.txt: scripts/spare_report.py scripts/scan_shift.py scripts/check_floorplan.py \
                                            $(wildcard $(2).v $(2).def)
	@$$(call require_files,$(2).v $(2).def)
	python3 scripts/spare_report.py $(1) $(2).v --def $(2).def --out $$(@D)
endef

$(eval $(call spare_report_rules,$(ENGINE_LEVEL),$(ECO2_ENGINE_ROUTED)))
$(eval $(call spare_report_rules,$(TOP_LEVEL),$(ECO2_TOP_ROUTED)))

eco2-spare-report: $(ECO2_ENGINE_SPARE_LIST) $(ECO2_TOP_SPARE_LIST)
	@grep -H "^Result" $(foreach list,$^,$(dir $(list))spare_report.txt)

# Check that a spare output or input on a design net, a design load on a spare tie and a
# level without spares each fail
eco2-spare-report-selftest: $(wildcard $(ECO2_ENGINE_ROUTED).v $(ECO2_TOP_ROUTED).v)
	@$(call require_files,$(ECO2_ENGINE_ROUTED).v $(ECO2_TOP_ROUTED).v)
	python3 scripts/spare_report.py $(ENGINE_LEVEL) $(ECO2_ENGINE_ROUTED).v --selftest \
	  --work $(ECO2_CHECK_DIR)/$(ENGINE_LEVEL)/spares/selftest
	python3 scripts/spare_report.py $(TOP_LEVEL) $(ECO2_TOP_ROUTED).v --selftest \
	  --work $(ECO2_CHECK_DIR)/$(TOP_LEVEL)/spares/selftest

# Flat timing of the 1.2 top with its eight 1.2 engines, both modes at SS and FF, against
# the release's own bounds, with the port budgets counted as in the top's own timing
$(eval $(call flat_timing_rules,$(ECO2_CHECK_DIR)/$(TOP_LEVEL)/flat,$(ECO2_TOP_ROUTED),$(ECO2_ENGINE_ROUTED),FLAT_SETUP_LIMIT_PS=10 FLAT_HOLD_LIMIT_PS=3 FLAT_PORT_REFERENCE=$(ECO2_TOP)/route/timing/reference_$$*.txt $(ECO2_ENV)))

eco2-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO2_CHECK_DIR)/$(TOP_LEVEL)/flat/timing_$(run).txt)

# The top's timing of each corner and mode names the registers of its port budgets
$(foreach run,$(FLAT_RUNS),$(ECO2_CHECK_DIR)/$(TOP_LEVEL)/flat/timing_$(run).txt): $(ECO2_LAYOUT_TABLES)

# Scan shift through every chain, with the spare flops of both levels' lists skipped
$(eval $(call scan_shift_top,eco2-scan-shift,$(ECO2_TOP_ROUTED).v,$(ECO2_CHECK_DIR)/$(TOP_LEVEL)/scan_shift,$(ECO2_ENGINE_ROUTED).v,--spares $(ECO2_TOP_SPARE_LIST) --engine-spares $(ECO2_ENGINE_SPARE_LIST)))
$(eval $(call scan_shift_engine,eco2-scan-shift-engine,$(ECO2_ENGINE_ROUTED).v,$(ECO2_CHECK_DIR)/$(ENGINE_LEVEL)/scan_shift,--spares $(ECO2_ENGINE_SPARE_LIST)))

# The selftest adds a flop named like a spare but left out of the list, which must fail
$(eval $(call scan_shift_engine,eco2-scan-shift-selftest,$(ECO2_ENGINE_ROUTED).v,$(ECO2_CHECK_DIR)/$(ENGINE_LEVEL)/scan_shift,--selftest --spares $(ECO2_ENGINE_SPARE_LIST)))

eco2-scan-shift: $(ECO2_TOP_SPARE_LIST) $(ECO2_ENGINE_SPARE_LIST)
eco2-scan-shift-engine eco2-scan-shift-selftest: $(ECO2_ENGINE_SPARE_LIST)

# Four-state reset on the ECO 1 RTL, which release 1.2 keeps, and on the 1.2 netlists
$(eval $(call xcheck_top,eco2-xcheck,$$(ECO1_CHECK_RTL),eco2-xcheck-netlist,$(ECO2_TOP_ROUTED).v,$(ECO2_CHECK_DIR)/$(TOP_LEVEL)/xcheck,$(ECO2_ENGINE_ROUTED).v))

eco2-xcheck: $(ECO1)/rtl/engine_counters.sv

# Utilization, channels and SLVT share, with the 1.2 engine's abstract
eco2-check-targets: scripts/check_targets.py scripts/check_floorplan.py $(wildcard $(ECO2_ENGINE_ROUTED).def $(ECO2_TOP_ROUTED).def)
	@$(call require_files,$(ECO2_ENGINE_ROUTED).def $(ECO2_TOP_ROUTED).def $(ECO2)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL).lef)
	python3 scripts/check_targets.py --build $(ECO2)

# Memory vias in the 1.2 engine's layout
eco2-memory-vias: $(wildcard $(ECO2_ENGINE_ROUTED).gds $(ECO2_ENGINE_ROUTED).def)
	@$(call require_files,$(ECO2_ENGINE_ROUTED).gds $(ECO2_ENGINE_ROUTED).def)
	python3 scripts/check_memory_vias.py --gds $(ECO2_ENGINE_ROUTED).gds --def $(ECO2_ENGINE_ROUTED).def \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# Static drop on the 1.0 grid and bumps, which release 1.2 keeps, with the 1.2 engine's
# sign-off power once runs/signoff.csv has it and the 1.0 engine's until then
ECO2_POWER_ROW = $(if $(shell awk -F, '$$1 == "ldpc_engine_eco2" && $$2 == "power_mw"' runs/signoff.csv),ldpc_engine_eco2,ldpc_engine)

eco2-top-ir: ENGINE_POWER_MW = $(shell awk -F, '$$1 == "$(ECO2_POWER_ROW)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

$(eval $(call top_ir_rule,eco2-top-ir,$(ECO2_TOP_ROUTED),$(ECO2_CHECK_DIR)/$(TOP_LEVEL),IR_ROUTE_DIR=$(ECO2)/$(TOP_LEVEL)/route IR_DIR=$(ECO2_CHECK_DIR)/$(TOP_LEVEL)/ir $(ECO2_ENV)))

eco2-top-ir: eco2-top-ir-power | $(ECO2_CHECK_DIR)/$(TOP_LEVEL)

eco2-top-ir-power:
	@echo "top_ir: engine power from the $(ECO2_POWER_ROW) row of runs/signoff.csv"

# Feed points of the 1.2 top's sign-off, which keeps the 1.0 bumps
eco2-bump-sources-check: $(BUILD_DIR)/hosur_ldpc/power/hosur_ldpc.odb
	@test -f $(ECO2_TOP_CONFIG) || { echo "error: $(ECO2_TOP_CONFIG) is missing"; exit 1; }
	python3 scripts/bump_sources.py $(BUMP_FEEDS) $(ECO2_TOP_CONFIG) --note "$(BUMP_NOTE)" --check
