# HOSUR-LDPC build

THREADS ?= 4
BUILD_DIR ?= build
ENGINE_LEVEL := ldpc_engine
TOP_LEVEL := hosur_ldpc
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/sim_checks.mk
include flow/signoff.mk
include flow/eco2.mk
include flow/handoff.mk
include flow/formal.mk
include flow/eco1.mk
include flow/eco1_checks.mk
include flow/eco1_bench.mk
include flow/eco2_engine.mk
include flow/eco2_top.mk
include flow/eco2_checks.mk
include flow/eco3.mk
include flow/eco3_top.mk
include flow/eco3_checks.mk
include flow/eco3_bench.mk
include flow/eco4.mk
include flow/eco4_engine.mk

.DELETE_ON_ERROR:
.PHONY: model covers mutants mutants-engine mutants-top all synth synth-engine synth-top place-engine place-top abstract-engine \
        early early-engine early-top bench bench-engine bench-top check check-cells check-route \
        equiv equiv-engine equiv-top \
        ci signoff signoff-engine signoff-top FORCE

all: synth

# Source lists from the design descriptions, or every RTL file before those exist
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ENGINE_DESIGN := $(wildcard designs/$(ENGINE_LEVEL).json)
TOP_DESIGN := $(wildcard design.json)
ENGINE_RTL := $(if $(ENGINE_DESIGN),$(call json_files,$(ENGINE_DESIGN)),$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(if $(TOP_DESIGN),$(call json_files,$(TOP_DESIGN)),$(sort $(wildcard rtl/*.sv)))

# Write the sha256 of a stage's inputs, and touch the stamp only when they change
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesize one level, and replace its netlist only when the new one differs, so that
# the layout stages behind it rerun only on a change of content. The fourth argument
# names another build folder (an ECO's).
define run_synth
	@$(call require_tool,$(SYNTH))
	@mkdir -p $(or $(4),$(BUILD_DIR))/$(1)/synth
	@printf '%s\n' $(2) > $(or $(4),$(BUILD_DIR))/$(1)/synth/files.txt
	@echo "synth: $(1) from $(words $(2)) files into $(or $(4),$(BUILD_DIR))"
	@$(SYNTH_RUN) level=$(1) files=$(or $(4),$(BUILD_DIR))/$(1)/synth/files.txt sdc=constraints/$(1).sdc \
	  out=$(or $(4),$(BUILD_DIR))/$(1)/synth netlist=$(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).v.new threads=$(THREADS) $(3) \
	  > $(or $(4),$(BUILD_DIR))/$(1)/synth/synth.log 2>&1 || { tail -n 40 $(or $(4),$(BUILD_DIR))/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(or $(4),$(BUILD_DIR))/$(1)/synth/synth.log || true
	@cat $(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).summary
	@if cmp -s $(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).v.new $(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).v; \
	  then rm -f $(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).v.new; echo "synth: $(1).v unchanged"; \
	  else mv -f $(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).v.new $(or $(4),$(BUILD_DIR))/$(1)/synth/$(1).v; fi
	@touch $@
endef

# Synthesis of the engine
ENGINE_NETLIST := $(BUILD_DIR)/$(ENGINE_LEVEL)/synth/$(ENGINE_LEVEL).v
ENGINE_STAMPS := $(BUILD_DIR)/$(ENGINE_LEVEL)/stamps

$(ENGINE_STAMPS)/synth.sha256: FORCE
	$(call write_stamp,$(ENGINE_DESIGN) $(ENGINE_RTL) constraints/$(ENGINE_LEVEL).sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(ENGINE_STAMPS)/synth.done: $(ENGINE_STAMPS)/synth.sha256
	$(call run_synth,$(ENGINE_LEVEL),$(ENGINE_RTL))

$(ENGINE_NETLIST): $(ENGINE_STAMPS)/synth.done
	@test -f $@ || { echo "error: $@ is missing; remove $< to synthesize again"; exit 1; }

synth-engine: $(ENGINE_NETLIST)

# Synthesis of the top, with the engine as a box, timed by its view once that exists
TOP_NETLIST := $(BUILD_DIR)/$(TOP_LEVEL)/synth/$(TOP_LEVEL).v
TOP_STAMPS := $(BUILD_DIR)/$(TOP_LEVEL)/stamps
ENGINE_VIEW := $(wildcard $(BUILD_DIR)/$(ENGINE_LEVEL)/abstract/$(ENGINE_LEVEL)_slow.lib)

$(TOP_STAMPS)/synth.sha256: FORCE
	$(call write_stamp,$(TOP_DESIGN) $(TOP_RTL) $(ENGINE_VIEW) constraints/$(TOP_LEVEL).sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha256
	$(call run_synth,$(TOP_LEVEL),$(TOP_RTL),blackbox=$(ENGINE_LEVEL) $(if $(ENGINE_VIEW),macro_lib=$(ENGINE_VIEW)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.done
	@test -f $@ || { echo "error: $@ is missing; remove $< to synthesize again"; exit 1; }

synth-top: $(TOP_NETLIST)

# Cell counts of both levels and of the whole cluster
synth: synth-engine synth-top
	@awk '$$1 == "level" { level = $$2 } $$1 == "cells" { cells[level] = $$2 } \
	  $$1 == "boxes" { boxes = $$3 } \
	  END { printf "cells: engine %d, top %d, cluster %d (%d engines)\n", \
	    cells["$(ENGINE_LEVEL)"], cells["$(TOP_LEVEL)"], boxes * cells["$(ENGINE_LEVEL)"] + cells["$(TOP_LEVEL)"], boxes }' \
	  $(BUILD_DIR)/$(ENGINE_LEVEL)/synth/$(ENGINE_LEVEL).summary $(BUILD_DIR)/$(TOP_LEVEL)/synth/$(TOP_LEVEL).summary

# Placement and timing views, by the flow's own rules
ENGINE_PLACED := $(BUILD_DIR)/$(ENGINE_LEVEL)/place/$(ENGINE_LEVEL).def
TOP_PLACED := $(BUILD_DIR)/$(TOP_LEVEL)/place/$(TOP_LEVEL).def

place-engine: engine-place

place-top: top-place

abstract-engine: engine-abstract

# Constraints and taps before routing, on the placed design where it is newer than the netlist
define run_early
	@test -f signoff/$(1).toml || { echo "error: signoff/$(1).toml is missing"; exit 1; }
	@database=$(3); test -f $$database -a $$database -nt $(2) || database=$(2); \
	  echo "early: $(1) on $$database"; \
	  signoff run signoff/$(1).toml -j $(THREADS) --early $$database
endef

early: early-engine early-top

early-engine: $(ENGINE_NETLIST)
	$(call run_early,$(ENGINE_LEVEL),$(ENGINE_NETLIST),$(ENGINE_PLACED))

early-top: $(TOP_NETLIST)
	$(call run_early,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_PLACED))

# Equivalence of the latest netlist of each level with the RTL; the flow may name a later one
ENGINE_LAST_NETLIST ?= $(BUILD_DIR)/$(ENGINE_LEVEL)/route/$(ENGINE_LEVEL).v
TOP_LAST_NETLIST ?= $(BUILD_DIR)/$(TOP_LEVEL)/route/$(TOP_LEVEL).v

equiv: equiv-engine equiv-top

equiv-engine: $(ENGINE_LAST_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_RUN) $(ENGINE_LEVEL) $(ENGINE_LAST_NETLIST) \
	  $(BUILD_DIR)/$(ENGINE_LEVEL)/synth/files.txt $(BUILD_DIR)/$(ENGINE_LEVEL)/equiv

equiv-top: $(TOP_LAST_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_RUN) $(TOP_LEVEL) $(TOP_LAST_NETLIST) \
	  $(BUILD_DIR)/$(TOP_LEVEL)/synth/files.txt $(BUILD_DIR)/$(TOP_LEVEL)/equiv $(ENGINE_LEVEL)

# Testbench on the RTL and its coverage, at each level
BENCH_CHECKS := lock,design,bench,coverage

bench: bench-engine bench-top

bench-engine:
	signoff run signoff/$(ENGINE_LEVEL).toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD_DIR)/signoff/$(ENGINE_LEVEL).bench

bench-top:
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD_DIR)/signoff/$(TOP_LEVEL).bench

# Own checks
check: check-cells check-floorplan check-route check-targets check-targets-selftest flat-timing bump-sources-check check-memory-vias top-ir \
       scan-shift-engine scan-shift-top scan-shift-selftest xcheck xcheck-top-netlist xcheck-selftest

# Router violations and negative routed slack that signoff/pending does not list
ROUTED_LEVELS ?= $(ENGINE_LEVEL) $(TOP_LEVEL)
check-route: $(foreach level,$(ROUTED_LEVELS),$(BUILD_DIR)/$(level)/route/$(level).odb)
	python3 scripts/check_route.py --selftest > /dev/null
	python3 scripts/check_route.py $(foreach level,$(ROUTED_LEVELS),$(level)=$(BUILD_DIR)/$(level)/route/route.log)

check-cells: $(ENGINE_NETLIST) $(TOP_NETLIST)
	python3 scripts/check_cells.py $(ENGINE_NETLIST) $(TOP_NETLIST)

# Reference model: the code table's rules, its self-test and the committed cases
model:
	python3 -m model check
	python3 -m model selftest
	python3 -m model cases --check
	python3 tb/bench_sets.py --check

# Hit counts of the RTL's covers in both benches
covers:
	python3 tb/covers.py

# Mutants of the RTL against the benches, at each level
mutants: mutants-engine mutants-top

mutants-engine:
	signoff run signoff/$(ENGINE_LEVEL).toml -j $(THREADS) --only mutants --out $(BUILD_DIR)/signoff/$(ENGINE_LEVEL).mutants

mutants-top:
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --only mutants --out $(BUILD_DIR)/signoff/$(TOP_LEVEL).mutants

# Every step of CI, each with its own log in build/ci and one line when it ends. A
# mutants step that ends open on a listed pending row passes.
CI_STEPS ?= model bench-engine bench-top covers mutants-engine mutants-top synth place-engine engine-route \
            engine-gds engine-views place-top top-route top-gds top-views early-engine early-top check equiv \
            eco1-bench eco1-covers eco1-mutants eco1-route eco1-equiv eco2-engine eco2-top eco2-equiv \
            eco3-bench eco3-covers eco3-mutants eco3-top eco3-equiv
CI_DIR := $(BUILD_DIR)/ci
CI_TARGETS := $(addprefix ci-,$(CI_STEPS))

.PHONY: $(CI_TARGETS)

# Run the steps side by side, and fail if any failed
ci:
	@echo "ci: $(words $(CI_STEPS)) steps, logs in $(CI_DIR)"
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); start=$$(date +%s); \
	  $(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_STEPS)) $(CI_TARGETS); \
	  wall=$$(( $$(date +%s) - start )); \
	  failed=0; seconds=0; \
	  for step in $(CI_STEPS); do \
	    line=$$(tail -n 1 $(CI_DIR)/$$step.log 2>/dev/null); \
	    case $$line in "CI PASS "*) ;; *) failed=$$((failed + 1)) ;; esac; \
	    seconds=$$(( seconds + $$(echo "$$line" | awk '$$1 == "CI" { print $$4 + 0 }') + 0 )); \
	  done; \
	  echo "ci: $$failed of $(words $(CI_STEPS)) steps failed, $$wall s wall time, $$seconds s of steps"; \
	  test $$failed -eq 0

# Order of the steps. A step waits for the steps in CI_STEPS that make its inputs. The
# steps beside the layout also run in chains, so that their threads stay bounded however
# long each takes. The ECO's bench follows the model, its mutants follow the top's, and
# its covers follow its equivalence. A failed step does not hold back the steps behind
# it, which then fail on their own.
ci_steps = $(filter $(addprefix ci-,$(1)),$(CI_TARGETS))

ci-mutants-engine: $(call ci_steps,bench-engine)
ci-covers: $(call ci_steps,bench-top)
ci-place-engine: $(call ci_steps,synth)
ci-engine-route: $(call ci_steps,place-engine)
ci-engine-gds ci-engine-views: $(call ci_steps,engine-route)
ci-place-top: $(call ci_steps,engine-views)
ci-top-route: $(call ci_steps,place-top)
ci-top-gds: $(call ci_steps,top-route engine-gds)
ci-top-views: $(call ci_steps,top-route)
ci-early-engine: $(call ci_steps,place-engine mutants-engine)
ci-early-top: $(call ci_steps,place-top covers)
ci-check: $(call ci_steps,top-route engine-gds)
ci-equiv: $(call ci_steps,top-views)

# The ECO's bench writes its patched sources, which the other ECO steps then read. The
# ECO's layout also waits for the top's GDS and views, so that it adds no layout threads
# while the checks start.
ci-eco1-bench: $(call ci_steps,model)
ci-eco1-mutants: $(call ci_steps,mutants-top eco1-bench)
ci-eco1-route: $(call ci_steps,top-route top-gds top-views engine-views eco1-bench)
ci-eco1-equiv: $(call ci_steps,eco1-route)
ci-eco1-covers: $(call ci_steps,eco1-equiv covers eco1-bench)

# Release 1.2 builds on the routed 1.0 engine and the routed 1.1 top, through detailed
# routing, and its top first holds the configuration's list to the timing-only pass
ci-eco2-engine: $(call ci_steps,engine-route engine-views)
ci-eco2-top: $(call ci_steps,eco1-route eco2-engine)
ci-eco2-equiv: $(call ci_steps,eco2-top)
CI_GOALS_eco2-engine := eco2-engine-route eco2-engine-spef eco2-engine-views
CI_GOALS_eco2-top := eco2-config-check eco2-top-route
CI_GOALS_eco2-equiv := eco2-engine-equiv eco2-top-equiv
CI_THREADS_eco2-equiv := 2

# Release 1.3 patches the collector on top of ECO 1: its bench follows ECO 1's, its mutants
# run beside ECO 1's, and its metal-only stage on the routed 1.2 top runs through detailed
# routing before its equivalence
ci-eco3-bench: $(call ci_steps,eco1-bench)
ci-eco3-covers: $(call ci_steps,eco3-bench)
ci-eco3-mutants: $(call ci_steps,mutants-top eco3-bench)
ci-eco3-top: $(call ci_steps,eco2-top)
ci-eco3-equiv: $(call ci_steps,eco3-top)
CI_GOALS_eco3-top := eco3-top-route
CI_GOALS_eco3-equiv := eco3-top-equiv
CI_THREADS_eco3-bench := 2
CI_THREADS_eco3-mutants := 4
CI_THREADS_eco3-equiv := 2

# Threads and make jobs of each step, about 15 threads in all. The layout stages keep the
# default THREADS of 4, so that they repeat the layouts of a serial run.
CI_THREADS_model := 1
CI_THREADS_bench-engine := 2
CI_THREADS_bench-top := 2
CI_THREADS_mutants-engine := 3
CI_THREADS_mutants-top := 4
CI_THREADS_early-engine := 2
CI_THREADS_early-top := 2
CI_THREADS_check := 2
CI_THREADS_equiv := 2
CI_THREADS_eco1-bench := 2
CI_THREADS_eco1-mutants := 4
CI_THREADS_eco1-equiv := 2
CI_JOBS_engine-route := 2
CI_JOBS_top-route := 2
CI_JOBS_check := 3

# Start the static drop first, since it takes longest
CI_GOALS_check := top-ir check

# Stage stamps and the steps that write them. Every other step takes them as they stand
# (make -o), since two makes that hash one stamp at once can find it changed and rebuild
# the stage under each other.
CI_STAMPS := $(foreach level,$(ENGINE_LEVEL) $(TOP_LEVEL),$(foreach stage,synth clock route gds views, \
               $(BUILD_DIR)/$(level)/stamps/$(stage).sha256))
CI_OWNS_synth := $(ENGINE_STAMPS)/synth.sha256 $(TOP_STAMPS)/synth.sha256
CI_OWNS_engine-route := $(ENGINE_STAGE_STAMPS)/clock.sha256 $(ENGINE_STAGE_STAMPS)/route.sha256
CI_OWNS_engine-gds := $(ENGINE_STAGE_STAMPS)/gds.sha256
CI_OWNS_engine-views := $(ENGINE_STAGE_STAMPS)/views.sha256
CI_OWNS_place-top := $(TOP_STAMPS)/synth.sha256
CI_OWNS_top-route := $(TOP_STAGE_STAMPS)/clock.sha256 $(TOP_STAGE_STAMPS)/route.sha256
CI_OWNS_top-gds := $(TOP_STAGE_STAMPS)/gds.sha256
CI_OWNS_top-views := $(TOP_STAGE_STAMPS)/views.sha256
CI_STAMPS += $(ECO1_STAMPS)/synth.sha256 $(ECO1_STAMPS)/route.sha256
CI_OWNS_eco1-route := $(ECO1_STAMPS)/synth.sha256 $(ECO1_STAMPS)/route.sha256
CI_OWNS_eco2-engine := $(foreach stage,route spef views,$(ECO2_ENGINE_STAMPS)/$(stage).sha256)
CI_OWNS_eco2-top := $(foreach stage,start_spef trim route,$(ECO2_TOP_STAMPS)/$(stage).sha256)
CI_STAMPS += $(CI_OWNS_eco2-engine) $(CI_OWNS_eco2-top)
CI_OWNS_eco3-top := $(ECO3_STAMPS)/route.sha256
CI_OWNS_eco3-equiv := $(ECO3_STAMPS)/synth.sha256
CI_STAMPS += $(CI_OWNS_eco3-top) $(CI_OWNS_eco3-equiv)

# Run one step in a make of its own. It reads the makefiles when the step starts, so the
# top's synthesis finds the engine's view once that exists. The parent's job slots are
# taken out of MAKEFLAGS, so the step keeps its own -j.
$(CI_TARGETS): ci-%:
	@mkdir -p $(CI_DIR); log=$(CI_DIR)/$*.log; start=$$(date +%s); \
	  echo "ci: $* with $(or $(CI_THREADS_$*),$(THREADS)) threads and $(or $(CI_JOBS_$*),1) jobs from $$(date +%T)" > $$log; \
	  MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' \
	  $(MAKE) --no-print-directory --keep-going --output-sync=target -j $(or $(CI_JOBS_$*),1) \
	    THREADS=$(or $(CI_THREADS_$*),$(THREADS)) \
	    $(foreach stamp,$(filter-out $(CI_OWNS_$*),$(CI_STAMPS)),-o $(stamp)) $(or $(CI_GOALS_$*),$*) >> $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; tail -n 40 $$log | sed 's/^/$*| /'; fi; \
	  echo "CI $$result $* $$seconds s" | tee -a $$log

FORCE:
