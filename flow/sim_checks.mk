# Scan shift and reset checks by simulation

SIM_SCRIPT ?= tools/sim.sh
CHECK_ENV = SIM=$(SIM) THREADS=$(THREADS)
CHECK_DIR ?= $(BUILD_DIR)
ENGINE_ROUTED := $(BUILD_DIR)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL).v
TOP_ROUTED := $(BUILD_DIR)/$(TOP_LEVEL)/route/$(TOP_LEVEL).v

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-selftest \
        xcheck xcheck-engine xcheck-top xcheck-engine-netlist xcheck-top-netlist xcheck-selftest

# Stop with a plain message where a routed netlist is missing. Netlists that exist are
# prerequisites, so that a stale route is made again first.
require_netlists = for file in $(1); do test -f $$file || { echo "error: $$file is missing, route that level first"; exit 1; }; done

# Shift a pattern through every chain of the routed netlists
scan-shift: scan-shift-engine scan-shift-top

# Rule for one routed engine, with options of the check after its netlist:
# $(call scan_shift_engine,target,engine netlist,work folder[,options])
define scan_shift_engine
$(1): $(wildcard $(2))
	@$$(call require_netlists,$(2))
	$$(CHECK_ENV) python3 scripts/scan_shift.py $(ENGINE_LEVEL) $(2)$(if $(4), $(4)) --simulator $$(SIM_SCRIPT) \
	  --work $(3)
endef

$(eval $(call scan_shift_engine,scan-shift-engine,$(ENGINE_ROUTED),$(CHECK_DIR)/$(ENGINE_LEVEL)/scan_shift))

# Rule for one routed top, with the build's routed engine unless another is named:
# $(call scan_shift_top,target,top netlist,work folder[,engine netlist[,options]])
define scan_shift_top
$(1): $(wildcard $(2) $(or $(4),$(ENGINE_ROUTED)))
	@$$(call require_netlists,$(2) $(or $(4),$(ENGINE_ROUTED)))
	$$(CHECK_ENV) python3 scripts/scan_shift.py $(TOP_LEVEL) $(2) --engine $(or $(4),$(ENGINE_ROUTED)) \
	  --simulator $$(SIM_SCRIPT) --work $(3)$(if $(5), $(5))
endef

$(eval $(call scan_shift_top,scan-shift-top,$(TOP_ROUTED),$(CHECK_DIR)/$(TOP_LEVEL)/scan_shift))

# Check that swapped scan inputs and a flop out of scan mode fail, and an inverter passes
$(eval $(call scan_shift_engine,scan-shift-selftest,$(ENGINE_ROUTED),$(CHECK_DIR)/$(ENGINE_LEVEL)/scan_shift,--selftest))

# Four-state reset at minimum length, on the RTL of both levels and the routed engine
xcheck: xcheck-engine xcheck-top xcheck-engine-netlist

xcheck-engine:
	$(CHECK_ENV) python3 scripts/xcheck.py $(ENGINE_LEVEL) $(ENGINE_RTL) --simulator $(SIM_SCRIPT) \
	  --work $(CHECK_DIR)/$(ENGINE_LEVEL)/xcheck/rtl

# Rules for one top, on its RTL and on its routed netlist with the build's routed engine
# unless another is named:
# $(call xcheck_top,RTL target,sources,netlist target,top netlist,work folder[,engine netlist])
define xcheck_top
$(1):
	$$(CHECK_ENV) python3 scripts/xcheck.py $(TOP_LEVEL) $(2) --simulator $$(SIM_SCRIPT) \
	  --work $(5)/rtl

$(3): $(wildcard $(4) $(or $(6),$(ENGINE_ROUTED)))
	@$$(call require_netlists,$(4) $(or $(6),$(ENGINE_ROUTED)))
	$$(CHECK_ENV) python3 scripts/xcheck.py $(TOP_LEVEL) $(4) $(or $(6),$(ENGINE_ROUTED)) --netlist \
	  --simulator $$(SIM_SCRIPT) --work $(5)/netlist
endef

$(eval $(call xcheck_top,xcheck-top,$$(TOP_RTL),xcheck-top-netlist,$(TOP_ROUTED),$(CHECK_DIR)/$(TOP_LEVEL)/xcheck))

xcheck-engine-netlist: $(wildcard $(ENGINE_ROUTED))
	@$(call require_netlists,$(ENGINE_ROUTED))
	$(CHECK_ENV) python3 scripts/xcheck.py $(ENGINE_LEVEL) $(ENGINE_ROUTED) --netlist --simulator $(SIM_SCRIPT) \
	  --work $(CHECK_DIR)/$(ENGINE_LEVEL)/xcheck/netlist

# Check that the reset check fails on a copy of the RTL with one reset removed
xcheck-selftest:
	$(CHECK_ENV) python3 scripts/xcheck.py $(ENGINE_LEVEL) $(ENGINE_RTL) --selftest --simulator $(SIM_SCRIPT) \
	  --work $(CHECK_DIR)/$(ENGINE_LEVEL)/xcheck
