# ECO 4 of the engine: power breakdown and downsizing pass on the routed engine 1.2

.PHONY: eco4-estimate eco4-estimate-sizes

# Downsizing pass: candidates on the routed 1.2 engine, then rounds of timing at SS and FF in
# both modes and power at TT with the workload activity of engine 1.2's sign-off, until no
# swap misses its floor. ECO4_SIZES=flow keeps to the sizes that the flow places.
ECO4_START_SIGNOFF ?= $(SIGNOFF_LOGS)/$(SIGNOFF_ECO2_ENGINE)
ECO4_SIZES ?= all
ECO4_ESTIMATE_DIR ?= $(ECO4_ENGINE)/eco_$(ECO4_SIZES)
ECO4_ESTIMATE_INPUTS := $(ECO4_ENGINE_START).odb $(ECO4_ENGINE_START).spef $(ECO4_START_SIGNOFF)/layout/final.odb \
                        $(ECO4_START_SIGNOFF)/activity/activity.tcl $(ECO4_START_SIGNOFF)/power/ports.sdc

$(ECO4_ESTIMATE_DIR)/swaps.tsv: flow/ldpc_engine/eco4_estimate.tcl scripts/eco4_estimate.py $(ENGINE_FLOW) \
                                constraints/$(ENGINE_LEVEL).sdc
	@$(call require_files,$(ECO4_ESTIMATE_INPUTS))
	$(call run_pnr,flow/ldpc_engine/eco4_estimate.tcl,$(ECO4_ESTIMATE_DIR)/candidates.log,$(ECO4_ENV) \
	  ESTIMATE_PASS=candidates ESTIMATE_SIZES=$(ECO4_SIZES) CORNER=slow SIGNOFF_MODE=func \
	  ECO_START=$(ECO4_ENGINE_START).odb ECO_SPEF=$(ECO4_ENGINE_START).spef ESTIMATE_DIR=$(ECO4_ESTIMATE_DIR))
	@grep "^estimate:" $(ECO4_ESTIMATE_DIR)/candidates.log
	$(ECO4_ENV) python3 scripts/eco4_estimate.py --sta "$(PNR_TOOL) -no_splash -threads 1 -exit" \
	  --power-sta "openroad -no_init -no_splash -threads 2 -exit" --power-db $(ECO4_START_SIGNOFF)/layout/final.odb \
	  --ports $(ECO4_START_SIGNOFF)/power/ports.sdc --activity $(ECO4_START_SIGNOFF)/activity/activity.tcl \
	  --start-db $(ECO4_ENGINE_START).odb --start-spef $(ECO4_ENGINE_START).spef --work $(ECO4_ESTIMATE_DIR) \
	  --out $@.new --rounds 10 > $(ECO4_ESTIMATE_DIR)/estimate.log 2>&1 || { tail -20 $(ECO4_ESTIMATE_DIR)/estimate.log; exit 1; }
	@grep "round\|saving" $(ECO4_ESTIMATE_DIR)/estimate.log
	mv -f $@.new $@

eco4-estimate: $(ECO4_ESTIMATE_DIR)/swaps.tsv

# Power breakdown of engine 1.2
ECO4_BREAKDOWN_DIR ?= $(ECO4_ENGINE)/breakdown
ECO4_BREAKDOWN_FROM := $(SIGNOFF_LOGS)/$(SIGNOFF_ECO2_ENGINE)
ECO4_BREAKDOWN_LIBS := $(foreach flavor,$(ECO2_FLAVORS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                         AO_$(flavor)_TT_nldm_211120.lib.gz INVBUF_$(flavor)_TT_nldm_220122.lib.gz \
                         OA_$(flavor)_TT_nldm_211120.lib.gz SIMPLE_$(flavor)_TT_nldm_211120.lib.gz \
                         SEQ_$(flavor)_TT_nldm_220123.lib)) \
                       $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
ECO4_BREAKDOWN_INPUTS := $(ECO4_BREAKDOWN_FROM)/power/instances.tsv $(ECO4_BREAKDOWN_FROM)/report.json \
                         $(ECO2_ENGINE_ROUTED).v
ECO4_BREAKDOWN = python3 scripts/eco4_breakdown.py --power $(ECO4_BREAKDOWN_FROM)/power/instances.tsv \
  --report $(ECO4_BREAKDOWN_FROM)/report.json --netlist $(ECO2_ENGINE_ROUTED).v \
  --config signoff/$(SIGNOFF_ECO2_ENGINE).toml --liberty $(ECO4_BREAKDOWN_LIBS)

.PHONY: eco4-breakdown eco4-breakdown-selftest

eco4-breakdown: $(ECO4_BREAKDOWN_DIR)/groups.txt

# The routed 1.2 netlist is checked, not listed, so that make does not walk the released stages' stamps
$(ECO4_BREAKDOWN_DIR)/groups.txt: scripts/eco4_breakdown.py signoff/$(SIGNOFF_ECO2_ENGINE).toml \
                                  signoff/$(ENGINE_LEVEL).limits.toml \
                                  $(wildcard $(ECO4_BREAKDOWN_FROM)/power/instances.tsv $(ECO4_BREAKDOWN_FROM)/report.json)
	@$(call require_files,$(ECO4_BREAKDOWN_INPUTS))
	$(ECO4_BREAKDOWN) --out $(ECO4_BREAKDOWN_DIR)

eco4-breakdown-selftest: scripts/eco4_breakdown.py
	@$(call require_files,$(ECO4_BREAKDOWN_INPUTS))
	$(ECO4_BREAKDOWN) --selftest --out $(ECO4_BREAKDOWN_DIR)/selftest

# Tables of the pass for its record: rounds, swaps by cell and unit, and the slack of every
# rerouted net and every net beside one, on the start layout and as estimated
.PHONY: eco4-estimate-report

eco4-estimate-report: $(ECO4_ESTIMATE_DIR)/swaps.tsv $(ECO4_BREAKDOWN_DIR)/groups.txt scripts/eco4_estimate_report.py
	$(ECO4_ENV) python3 scripts/eco4_estimate_report.py --work $(ECO4_ESTIMATE_DIR) \
	  --units $(ECO4_BREAKDOWN_DIR)/instance_units.tsv --sta "$(PNR_TOOL) -no_splash -threads $(THREADS) -exit" \
	  --start-db $(ECO4_ENGINE_START).odb --start-spef $(ECO4_ENGINE_START).spef --out $(ECO4_ESTIMATE_DIR)/report
