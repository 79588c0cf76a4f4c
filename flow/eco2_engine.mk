# ECO 2 of the engine: spare cells on the routed 1.0 engine

ECO2_ENGINE_STAMPS := $(ECO2_ENGINE)/stamps
ECO2_ENGINE_ROUTED := $(ECO2_ENGINE)/route/$(ENGINE_LEVEL)
ECO2_ENGINE_START := $(ENGINE)/route/$(ENGINE_LEVEL)
ECO2_SPARES := flow/eco2/spares.tcl

.PHONY: eco2-engine-route eco2-engine-spef eco2-engine-gds eco2-engine-views eco2-engine-equiv \
        eco2-engine-correlation

# Spare groups on the routed 1.0 engine, every start cell locked and every start wire held,
# and a comparison with the start DEF that fails on any changed start net or cell
$(ECO2_ENGINE_STAMPS)/route.sha256: $(ECO2_ENGINE_START).odb $(ECO2_ENGINE_START).def FORCE
	$(call write_stamp,$(ECO2_ENGINE_START).odb $(ECO2_ENGINE_START).def flow/ldpc_engine/eco2.tcl \
	  flow/ldpc_engine/eco2_sites.tcl $(ECO2_SPARES) $(ENGINE_FLOW) constraints/$(ENGINE_LEVEL).sdc \
	  scripts/eco2_compare_def.py,$(PNR_VERSION))

$(ECO2_ENGINE_ROUTED).odb: $(ECO2_ENGINE_STAMPS)/route.sha256
	$(call run_pnr,flow/ldpc_engine/eco2.tcl,$(ECO2_ENGINE)/route/route.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) \
	  ECO_START=$(ECO2_ENGINE_START).odb)
	@python3 scripts/eco2_compare_def.py --selftest > $(ECO2_ENGINE)/route/compare.log 2>&1 \
	  && python3 scripts/eco2_compare_def.py $(ECO2_ENGINE_START).def $(ECO2_ENGINE_ROUTED).def --new-nets 'spare_*' \
	  --new-cells 'spare_*' 'FILLER_ECO2_*' --dropped-cells 'FILLER_*' >> $(ECO2_ENGINE)/route/compare.log 2>&1; \
	  status=$$?; grep "^compare:\|^figure" $(ECO2_ENGINE)/route/compare.log | grep -v "self-test caught"; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(ECO2_ENGINE_ROUTED).def $(ECO2_ENGINE_ROUTED).v $(ECO2_ENGINE_ROUTED)_power.v: $(ECO2_ENGINE_ROUTED).odb

eco2-engine-route: $(ECO2_ENGINE_ROUTED).odb

# Parasitics with the platform's via resistance, from the routed DEF in OpenROAD
$(ECO2_ENGINE_STAMPS)/spef.sha256: $(ECO2_ENGINE_ROUTED).def FORCE
	$(call write_stamp,$(ECO2_ENGINE_ROUTED).def scripts/extract_rc.tcl $(ECO2_ENGINE_LEFS) $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(shell openroad -version 2>/dev/null | head -n 1))

$(ECO2_ENGINE_ROUTED).spef: $(ECO2_ENGINE_STAMPS)/spef.sha256
	@echo "extract: $(ECO2_ENGINE_ROUTED).def -> $@"
	@EXTRACT_LEFS="$(ECO2_ENGINE_LEFS)" EXTRACT_DEF=$(ECO2_ENGINE_ROUTED).def EXTRACT_SPEF=$@ THREADS=$(THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/extract_rc.tcl > $(ECO2_ENGINE)/route/extract.log 2>&1 \
	  || { tail -20 $(ECO2_ENGINE)/route/extract.log; rm -f $@; exit 1; }
	@grep "^extract:" $(ECO2_ENGINE)/route/extract.log

eco2-engine-spef: $(ECO2_ENGINE_ROUTED).spef

# GDS with the cells' layouts, as the 1.0 engine's
$(ECO2_ENGINE_STAMPS)/gds.sha256: $(ECO2_ENGINE_ROUTED).def FORCE
	$(call write_stamp,$< flow/common/gds.py $(ECO2_CELL_GDS),$(shell klayout -v 2>/dev/null))

$(ECO2_ENGINE_ROUTED).gds: $(ECO2_ENGINE_STAMPS)/gds.sha256
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO2_ENGINE_LEFS)" \
	  -rd def=$(ECO2_ENGINE_ROUTED).def -rd cells="$(ECO2_CELL_GDS)" -rd top=$(ENGINE_LEVEL) \
	  -rd out=$@ -rd empty='fakeram7_.*' > $(ECO2_ENGINE)/route/gds.log 2>&1 \
	  || { tail -20 $(ECO2_ENGINE)/route/gds.log; rm -f $@; exit 1; }
	grep "^gds:" $(ECO2_ENGINE)/route/gds.log | tail -3

eco2-engine-gds: $(ECO2_ENGINE_ROUTED).gds

# Timing views and abstract by the released script, each corner in a session of its own,
# on the parasitics with via resistance
$(ECO2_ENGINE_STAMPS)/views.sha256: $(ECO2_ENGINE_ROUTED).odb $(ECO2_ENGINE_ROUTED).spef FORCE
	$(call write_stamp,$(ECO2_ENGINE_ROUTED).odb $(ECO2_ENGINE_ROUTED).spef flow/ldpc_engine/abstract.tcl $(ENGINE_FLOW) \
	  constraints/$(ENGINE_LEVEL).sdc,$(PNR_VERSION))

$(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_%.lib: $(ECO2_ENGINE_STAMPS)/views.sha256
	$(call run_pnr,flow/ldpc_engine/abstract.tcl,$(ECO2_ENGINE)/abstract/abstract_$*.log,$(ECO2_ENV) BUILD_DIR=$(ECO2) CORNER=$* \
	  ABSTRACT_SOURCE=route)

$(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef: $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_slow.lib

# The spares lie under the abstract's obstructions, so the 1.2 abstract must equal the 1.0 one
ECO2_ENGINE_REFERENCE_LEF ?= $(ENGINE)/abstract/$(ENGINE_LEVEL).lef

eco2-engine-views: $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef \
                   $(foreach corner,$(ENGINE_CORNERS),$(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL)_$(corner).lib) \
                   $(ECO2_ENGINE_REFERENCE_LEF)
	@diff -q $(ECO2_ENGINE_REFERENCE_LEF) $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef \
	  && echo "views: $(ECO2_ENGINE)/abstract/$(ENGINE_LEVEL).lef equals $(ECO2_ENGINE_REFERENCE_LEF)"

# Equivalence of the 1.2 routed netlist with the engine's RTL; the spares drive nothing
$(ENGINE)/synth/files.txt: $(ENGINE)/synth/$(ENGINE_LEVEL).v

eco2-engine-equiv: $(ECO2_ENGINE_ROUTED).v $(ENGINE)/synth/files.txt
	$(ECO2_ENV) SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_RUN) $(ENGINE_LEVEL) $(ECO2_ENGINE_ROUTED).v \
	  $(ENGINE)/synth/files.txt $(ECO2_ENGINE)/equiv

# Slack of the worst 100 setup and hold endpoints at each corner against sign-off's, within
# 1 ps. The self-test takes the 1.0 route stage's parasitics, which leave the vias out, and
# must miss the bound against the 1.0 engine's sign-off.
ENGINE_SIGNOFF_TIMING ?= $(SIGNOFF_LOGS)/$(ENGINE_LEVEL)/timing
ECO2_ENGINE_SIGNOFF_TIMING ?= $(SIGNOFF_LOGS)/$(ENGINE_LEVEL)_eco2/timing
CORRELATE = $(ECO2_ENV) python3 scripts/correlate_timing.py --sta "$(PNR_RUN) -no_splash -threads $(THREADS)" --threads $(THREADS) \
  --sdc constraints/$(ENGINE_LEVEL).sdc

eco2-engine-correlation: $(ECO2_ENGINE_ROUTED).v $(ECO2_ENGINE_ROUTED).spef $(ECO2_ENGINE_START).v \
                         $(ECO2_ENGINE_START).spef scripts/correlate_timing.py scripts/correlate_timing.tcl
	$(CORRELATE) --selftest --signoff $(ENGINE_SIGNOFF_TIMING) --netlist $(ECO2_ENGINE_START).v \
	  --spef $(ECO2_ENGINE_START).spef --out $(ECO2_ENGINE)/correlation/selftest > $(ECO2_ENGINE)/correlation_selftest.log 2>&1 \
	  || { tail -n 20 $(ECO2_ENGINE)/correlation_selftest.log; exit 1; }
	grep "^correlate: self-test\|worst_difference" $(ECO2_ENGINE)/correlation_selftest.log
	@$(CORRELATE) --signoff $(ECO2_ENGINE_SIGNOFF_TIMING) --netlist $(ECO2_ENGINE_ROUTED).v \
	  --spef $(ECO2_ENGINE_ROUTED).spef --out $(ECO2_ENGINE)/correlation/eco2 > $(ECO2_ENGINE)/correlation.log 2>&1; \
	  status=$$?; grep -v "^\(SS\|TT\|FF\) " $(ECO2_ENGINE)/correlation.log; \
	  echo "correlate: table in $(ECO2_ENGINE)/correlation.log"; exit $$status

# Picture of the 1.2 engine with its spare groups (red)
$(ECO2_ENGINE)/route/spares.png: $(ECO2_ENGINE_ROUTED).def $(ECO2_ENGINE_START).def scripts/eco2_picture.py
	klayout -zz -r scripts/eco2_picture.py -rd start=$(ECO2_ENGINE_START).def -rd final=$(ECO2_ENGINE_ROUTED).def \
	  -rd lefs="$(CELL_LEFS) $(ECO2_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" -rd whole=1 -rd width=300 \
	  -rd out=$@ > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$@
	tail -3 $(@D)/picture.log

.PHONY: eco2-engine-picture
eco2-engine-picture: $(ECO2_ENGINE)/route/spares.png
