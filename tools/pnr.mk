# Place and route tool

PNR_TOOL ?= laypnr
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# Hooks of the ECO layouts, which take the flow's and add their own
ECO_HOOKS ?= tools/eco_hooks.tcl

# Run one flow script: $(call run_pnr,script,log[,environment])
define run_pnr
	@mkdir -p $(dir $(2))
	@echo "pnr: $(1) -> $(2)"
	@start=$$(date +%s); $(3) $(PNR_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	  echo "pnr: $(1) took $$(( $$(date +%s) - start )) s"
	@grep -h "^figure\|^flow:" $(2) || true
endef
