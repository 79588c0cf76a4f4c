# Own checks of the routed levels

BUILD_DIR ?= build
THREADS ?= 4
CHECK_TIMEOUT ?= 1800

ROUTED_ENGINE := $(BUILD_DIR)/ldpc_engine/route/ldpc_engine
ROUTED_TOP := $(BUILD_DIR)/hosur_ldpc/route/hosur_ldpc
ENGINE_ABSTRACT := $(BUILD_DIR)/ldpc_engine/abstract/ldpc_engine.lef
FLAT_DIR := $(BUILD_DIR)/hosur_ldpc/flat
FLAT_RUNS := slow_func fast_func slow_shift fast_shift
TARGET_INPUTS := $(ROUTED_ENGINE).def $(ROUTED_TOP).def $(ENGINE_ABSTRACT)

.PHONY: flat-timing check-targets check-targets-selftest clock-slew

# Stop with a plain message where a routed file is missing. Routed files that exist are
# prerequisites, so that a stale route is made again first.
require_files = for file in $(1); do test -f $$file || { echo "error: $$file is missing, route that level first"; exit 1; }; done

# Flat timing of the top with every engine copy, one corner and mode a session
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/timing_$(run).txt)

# Rules for one routed top, with the build's routed engine unless another is named, and
# settings of the check in the environment:
# $(call flat_timing_rules,report folder,routed top[,routed engine[,environment]])
define flat_timing_rules
$(1)/timing_%.txt: scripts/flat_timing.tcl constraints/hosur_ldpc.sdc constraints/ldpc_engine.sdc \
                   $(wildcard $(2).v $(2).spef $(or $(3),$(ROUTED_ENGINE)).v $(or $(3),$(ROUTED_ENGINE)).spef)
	@$$(call require_files,$(2).v $(2).spef $(or $(3),$(ROUTED_ENGINE)).v $(or $(3),$(ROUTED_ENGINE)).spef)
	@mkdir -p $$(@D)
	@echo "flat-timing: $$* on $(2) with its eight engines"
	@start=$$$$(date +%s); \
	  FLAT_CORNER=$$(word 1,$$(subst _, ,$$*)) FLAT_MODE=$$(word 2,$$(subst _, ,$$*)) FLAT_REPORT_DIR=$(1)/$$* \
	  FLAT_TOP_NETLIST=$(2).v FLAT_TOP_SPEF=$(2).spef \
	  FLAT_ENGINE_NETLIST=$(or $(3),$(ROUTED_ENGINE)).v FLAT_ENGINE_SPEF=$(or $(3),$(ROUTED_ENGINE)).spef$(if $(4), $(4)) \
	  timeout $$(CHECK_TIMEOUT) $$(PNR_RUN) -no_splash -threads $$(THREADS) scripts/flat_timing.tcl > $$@.log 2>&1; \
	  status=$$$$?; \
	  grep "^figure\|^flat_timing" $$@.log > $$@; \
	  cat $$@; \
	  echo "flat-timing: $$* took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@; exit $$$$status; fi
endef

$(eval $(call flat_timing_rules,$(FLAT_DIR),$(ROUTED_TOP)))

# Utilization, channels and SLVT share on the routed layouts
check-targets: scripts/check_targets.py scripts/check_floorplan.py $(wildcard $(TARGET_INPUTS))
	@$(call require_files,$(TARGET_INPUTS))
	python3 scripts/check_targets.py --build $(BUILD_DIR)

check-targets-selftest: scripts/check_targets.py $(wildcard $(TARGET_INPUTS))
	@$(call require_files,$(TARGET_INPUTS))
	@mkdir -p $(BUILD_DIR)/checks
	python3 scripts/check_targets.py --build $(BUILD_DIR) --selftest --work $(BUILD_DIR)/checks

# The constraints limit no clock-path slew, so there is nothing of this kind to measure.
# Stop if such a limit appears, since the routed tree must then be measured against it.
clock-slew:
	@if grep -n -e "-clock_path" -e "set_max_transition" constraints/*.sdc; then \
	  echo "error: the constraints limit slew, and no script measures the clock tree against it"; exit 1; fi
	@echo "clock-slew: the constraints set no clock-path slew limit"

# Bump feed points of the top's sign-off configuration, from the power stage
BUMP_FEEDS := $(BUILD_DIR)/hosur_ldpc/power/bump_feeds.txt
BUMP_NOTE := 40 um bumps in a VDD and VSS checkerboard, three points on each M9 strap under a 16 um pad

.PHONY: bump-sources bump-sources-check
bump-sources: $(BUILD_DIR)/hosur_ldpc/power/hosur_ldpc.odb
	python3 scripts/bump_sources.py $(BUMP_FEEDS) signoff/hosur_ldpc.toml --note "$(BUMP_NOTE)"

bump-sources-check: $(BUILD_DIR)/hosur_ldpc/power/hosur_ldpc.odb
	python3 scripts/bump_sources.py $(BUMP_FEEDS) signoff/hosur_ldpc.toml --note "$(BUMP_NOTE)" --check

# Power vias on the memories' supply bars inside the engine, which the top's deck judges alone
.PHONY: check-memory-vias top-ir
check-memory-vias: $(ROUTED_ENGINE).gds $(ROUTED_ENGINE).def
	python3 scripts/check_memory_vias.py --gds $(ROUTED_ENGINE).gds --def $(ROUTED_ENGINE).def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
	python3 scripts/check_memory_vias.py --selftest --gds $(ROUTED_ENGINE).gds --def $(ROUTED_ENGINE).def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
	rm -f $(ROUTED_ENGINE)_selftest.gds

# Static drop of the top with each engine's power from its recorded sign-off run, drawn
# along its supply pins
ENGINE_POWER_MW = $(shell awk -F, '$$1 == "ldpc_engine" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

# Rule for one routed top: $(call top_ir_rule,target,routed top,log folder[,environment])
define top_ir_rule
$(1): $(2).def $(2).spef $(BUILD_DIR)/hosur_ldpc/power/hosur_ldpc.odb scripts/top_ir.tcl
	@test -n "$$(ENGINE_POWER_MW)" || { echo "top_ir: runs/signoff.csv gives no engine power"; exit 1; }
	$(strip $(4) IR_ENGINE_MW=$$(ENGINE_POWER_MW)) timeout $$(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $$(THREADS) \
	  -exit scripts/top_ir.tcl > $(3)/top_ir.log 2>&1; status=$$$$?; \
	  grep "^top_ir\|^figure" $(3)/top_ir.log; \
	  test $$$$status -eq 0 || { tail -5 $(3)/top_ir.log; exit 1; }
endef

$(eval $(call top_ir_rule,top-ir,$(ROUTED_TOP),$(BUILD_DIR)/hosur_ldpc))
