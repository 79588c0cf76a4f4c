# ECO 3 of the cluster top: the sector error bit on the routed 1.2 top's spare cells

ECO3_TOP_START := $(ECO2_TOP_ROUTED)
ECO3_TOP_ROUTED := $(ECO3_TOP)/route/$(TOP_LEVEL)
ECO3_TOP_CONFIG ?= signoff/hosur_ldpc_eco3.toml
ECO3_TAP := flow/eco3/tap.tcl
ECO3_RUNS := func_slow func_fast shift_slow shift_fast

.PHONY: eco3-estimate eco3-config eco3-config-check eco3-top-route eco3-top-spef eco3-top-timing eco3-top-gds \
        eco3-top-views eco3-top-equiv eco3-top-picture eco3-top-trim

# Timing-only pass of each mode at SS and FF: the tap rewired on the 1.2 layout, the start
# wires as extracted and the changed nets' wires estimated from their pins
$(ECO3_STAMPS)/estimate.sha256: $(ECO3_TOP_START).odb $(ECO3_TOP_START).spef $(ECO2_ENGINE_VIEWS) FORCE
	$(call write_stamp,$(ECO3_TOP_START).odb $(ECO3_TOP_START).spef flow/hosur_ldpc/eco3_estimate.tcl $(ECO3_TAP) \
	  scripts/eco3_estimate_spef.py $(TOP_FLOW) $(ECO2_ENGINE_VIEWS) constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

$(ECO3_TOP)/eco/estimate_%.tsv: $(ECO3_STAMPS)/estimate.sha256
	$(call run_pnr,flow/hosur_ldpc/eco3_estimate.tcl,$(ECO3_TOP)/eco/estimate_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) \
	  ECO_START=$(ECO3_TOP_START).odb ECO_SPEF=$(ECO3_TOP_START).spef ESTIMATE_DIR=$(ECO3_TOP)/eco \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

ECO3_ESTIMATES := $(foreach run,$(ECO3_RUNS),$(ECO3_TOP)/eco/estimate_$(run).tsv)

eco3-estimate: $(ECO3_ESTIMATES)

# Write the configuration's frozen items and goals from the estimate, or check them. Power
# starts from the 1.2 top's sign-off and its activity.
ECO3_START_REPORT ?= $(SIGNOFF_LOGS)/$(TOP_LEVEL)_eco2/report.json
ECO3_START_ACTIVITY ?= $(SIGNOFF_LOGS)/$(TOP_LEVEL)_eco2/activity/activity.tcl
ECO3_CONFIG = python3 scripts/eco3_config.py --tables $(ECO3_TOP)/eco --config $(ECO3_TOP_CONFIG) \
  --start-def $(ECO3_TOP_START).def --start-report $(ECO3_START_REPORT) --activity $(ECO3_START_ACTIVITY) \
  --estimate $(ECO3_TOP)/eco/estimate.txt

eco3-config: $(ECO3_ESTIMATES)
	$(ECO3_CONFIG)

eco3-config-check: $(ECO3_ESTIMATES)
	$(ECO3_CONFIG) --check

# The change on the routed 1.2 top, in a build folder whose engine is engine 1.2, and a
# comparison with the start DEF that fails on any other changed net or any changed cell
$(ECO3_STAMPS)/route.sha256: $(ECO3_TOP_START).odb $(ECO3_TOP_START).def $(ECO2_ENGINE_VIEWS) FORCE
	$(call write_stamp,$(ECO3_TOP_START).odb $(ECO3_TOP_START).def flow/hosur_ldpc/eco3.tcl $(ECO3_TAP) $(TOP_FLOW) \
	  $(ECO2_ENGINE_VIEWS) $(ECO3_TOP_CONFIG) scripts/eco3_compare_def.py scripts/eco2_compare_def.py,$(PNR_VERSION))

$(ECO3_TOP_ROUTED).odb: $(ECO3_STAMPS)/route.sha256
	@mkdir -p $(ECO3)
	ln -sfn ../eco2/$(ENGINE_LEVEL) $(ECO3)/$(ENGINE_LEVEL)
	$(call run_pnr,flow/hosur_ldpc/eco3.tcl,$(ECO3_TOP)/route/route.log,$(ECO2_ENV) BUILD_DIR=$(ECO3) \
	  ECO_START=$(ECO3_TOP_START).odb ECO_CONFIG=$(ECO3_TOP_CONFIG))
	@python3 scripts/eco3_compare_def.py --selftest > $(ECO3_TOP)/route/compare.log 2>&1 \
	  && python3 scripts/eco3_compare_def.py $(ECO3_TOP_START).def $(ECO3_TOP_ROUTED).def \
	  --config $(ECO3_TOP_CONFIG) >> $(ECO3_TOP)/route/compare.log 2>&1; \
	  status=$$?; grep "^compare:\|^figure" $(ECO3_TOP)/route/compare.log | grep -v "self-test caught"; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(ECO3_TOP_ROUTED).def $(ECO3_TOP_ROUTED).v $(ECO3_TOP_ROUTED)_power.v: $(ECO3_TOP_ROUTED).odb

eco3-top-route: $(ECO3_TOP_ROUTED).odb

# Parasitics of the 1.3 top with via resistance
$(ECO3_STAMPS)/spef.sha256: $(ECO3_TOP_ROUTED).def $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef FORCE
	$(call write_stamp,$(ECO3_TOP_ROUTED).def $(ECO2_EXTRACT_LEFS) scripts/extract_rc.tcl $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO2_OPENROAD_VERSION))

$(ECO3_TOP_ROUTED).spef: $(ECO3_STAMPS)/spef.sha256
	$(call eco2_extract,$(ECO3_TOP_ROUTED).def,$@,$(ECO3_TOP)/route/extract.log)

eco3-top-spef: $(ECO3_TOP_ROUTED).spef

# The changed nets' paths on the routed layout, beside the estimate
ECO3_LAYOUT_TABLES := $(foreach run,$(ECO3_RUNS),$(ECO3_TOP)/route/timing/estimate_$(run).tsv)

$(ECO3_TOP)/route/timing/estimate_%.tsv: $(ECO3_TOP_ROUTED).odb $(ECO3_TOP_ROUTED).spef flow/hosur_ldpc/eco3_estimate.tcl \
                                         $(ECO3_TOP)/eco/estimate_func_slow.tsv
	$(call run_pnr,flow/hosur_ldpc/eco3_estimate.tcl,$(ECO3_TOP)/route/timing/estimate_$*.log,$(ECO2_ENV) \
	  BUILD_DIR=$(ECO3) ECO_START=$(ECO3_TOP_ROUTED).odb ECO_SPEF=$(ECO3_TOP_ROUTED).spef \
	  ESTIMATE_DIR=$(ECO3_TOP)/route/timing ESTIMATE_NETS=$(ECO3_TOP)/eco/nets_func_slow.txt \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

eco3-top-timing: $(ECO3_ESTIMATES) $(ECO3_LAYOUT_TABLES)
	python3 scripts/eco3_config.py --tables $(ECO3_TOP)/eco --layout $(ECO3_TOP)/route/timing --compare

# GDS with engine 1.2's, merged as the 1.2 top's
$(ECO3_STAMPS)/gds.sha256: $(ECO3_TOP_ROUTED).def $(ECO2_ENGINE)/route/$(ENGINE_LEVEL).gds \
                           $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef FORCE
	$(call write_stamp,$(filter-out FORCE,$^) flow/common/gds.py $(ECO2_CELL_GDS),$(shell klayout -v 2>/dev/null))

$(ECO3_TOP_ROUTED).gds: $(ECO3_STAMPS)/gds.sha256
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO2_TOP_LEFS)" \
	  -rd def=$(ECO3_TOP_ROUTED).def -rd cells="$(ECO2_CELL_GDS) $(ECO2_ENGINE)/route/$(ENGINE_LEVEL).gds" \
	  -rd top=$(TOP_LEVEL) -rd out=$@ -rd empty='fakeram7_.*' -rd blocks=$(ENGINE_LEVEL) > $(ECO3_TOP)/route/gds.log 2>&1 \
	  || { tail -20 $(ECO3_TOP)/route/gds.log; rm -f $@; exit 1; }
	grep "^gds:" $(ECO3_TOP)/route/gds.log | tail -3

eco3-top-gds: $(ECO3_TOP_ROUTED).gds

# Timing views and abstract by release 1.2's script, each corner in a session of its own, on
# engine 1.2's views
$(ECO3_STAMPS)/views.sha256: $(ECO3_TOP_ROUTED).odb $(ECO3_TOP_ROUTED).spef \
                             $(foreach corner,$(TOP_CORNERS),$(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_$(corner).lib) FORCE
	$(call write_stamp,$(filter-out FORCE,$^) $(ECO2_TOP_VIEW_SCRIPT) $(TOP_FLOW) constraints/$(TOP_LEVEL).sdc,$(PNR_VERSION))

$(ECO3_TOP)/abstract/$(TOP_LEVEL)_%.lib: $(ECO3_STAMPS)/views.sha256
	$(call run_pnr,$(ECO2_TOP_VIEW_SCRIPT),$(ECO3_TOP)/abstract/abstract_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO3) CORNER=$*)

$(ECO3_TOP)/abstract/$(TOP_LEVEL).lef $(ECO3_TOP)/abstract/$(TOP_LEVEL).sdc: $(ECO3_TOP)/abstract/$(TOP_LEVEL)_slow.lib

eco3-top-views: $(ECO3_TOP_ROUTED).v $(ECO3_TOP_ROUTED).spef $(ECO3_TOP)/abstract/$(TOP_LEVEL).lef \
                $(ECO3_TOP)/abstract/$(TOP_LEVEL).sdc \
                $(foreach corner,$(TOP_CORNERS),$(ECO3_TOP)/abstract/$(TOP_LEVEL)_$(corner).lib)

# Equivalence of the 1.3 routed netlist with the RTL of ECO 1 and ECO 3, the engines as boxes
eco3-top-equiv: $(ECO3_TOP_ROUTED).v $(ECO3_NETLIST)
	$(ECO2_ENV) SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_RUN) $(TOP_LEVEL) $(ECO3_TOP_ROUTED).v \
	  $(ECO3_TOP)/synth/files.txt $(ECO3_TOP)/equiv $(ENGINE_LEVEL)

# Stream-input chains and the port budgets' registers of the 1.3 top, by release 1.2's pass
ECO3_TRIM_TABLES := $(foreach mode,func shift,$(foreach corner,fast slow,$(ECO3_TOP)/route/timing/trim_$(mode)_$(corner).tsv))

$(ECO3_TOP)/route/timing/trim_%.tsv: $(ECO3_TOP_ROUTED).odb $(ECO3_TOP_ROUTED).spef flow/hosur_ldpc/eco2_trim.tcl
	$(call run_pnr,flow/hosur_ldpc/eco2_trim.tcl,$(ECO3_TOP)/route/timing/trim_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO3) \
	  ECO_START=$(ECO3_TOP_ROUTED).odb ECO_SPEF=$(ECO3_TOP_ROUTED).spef TRIM_DIR=$(ECO3_TOP)/route/timing \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

eco3-top-trim: $(ECO3_TRIM_TABLES)

# Picture of the east strip with the used spares (red), the other spares (green) and the
# changed nets' wires (blue)
ECO3_CHANGED_NETS = $(shell sed -n 's/^# Changed nets: //p' $(ECO3_TOP_CONFIG))

$(ECO3_TOP)/route/east_strip.png: $(ECO3_TOP_ROUTED).def $(ECO3_TOP)/eco/used_spares.txt scripts/eco3_picture.py
	klayout -zz -r scripts/eco3_picture.py -rd final=$(ECO3_TOP_ROUTED).def -rd used=$(ECO3_TOP)/eco/used_spares.txt \
	  -rd nets="$(ECO3_CHANGED_NETS)" -rd lefs="$(CELL_LEFS) $(ECO2_CELL_LEFS) $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef" \
	  -rd out=$@ > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$@
	tail -3 $(@D)/picture.log

$(ECO3_TOP)/eco/used_spares.txt: $(ECO3_TOP_ROUTED).odb

eco3-top-picture: $(ECO3_TOP)/route/east_strip.png
