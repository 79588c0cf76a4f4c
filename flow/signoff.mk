# Whole sign-off of the newest release, 1.3, and the builds of every release

SIGNOFF ?= signoff
SIGNOFF_LOGS ?= $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ENGINE_BUILD ?= engine-route engine-gds engine-views
SIGNOFF_TOP_BUILD ?= top-route top-gds top-views
# The ECO's sign-off also reads the patched bench, which no layout stage writes
SIGNOFF_ECO1_BUILD ?= eco1-sources eco1-route eco1-gds eco1-views
SIGNOFF_ECO1 := hosur_ldpc_eco1
# Release 1.2 starts from the routed 1.0 engine and the routed 1.1 top
SIGNOFF_ECO2_BUILD ?= eco2-engine-route eco2-engine-spef eco2-engine-gds eco2-engine-views eco2-config-check \
                      eco2-top-route eco2-top-spef eco2-top-gds eco2-top-views
SIGNOFF_ECO2_ENGINE := $(ENGINE_LEVEL)_eco2
SIGNOFF_ECO2_TOP := $(TOP_LEVEL)_eco2
# Release 1.3 changes the routed 1.2 top in metal alone and keeps engine 1.2
SIGNOFF_ECO3_BUILD ?= eco3-sources eco3-synth eco3-top-route eco3-top-spef eco3-top-gds eco3-top-views
SIGNOFF_ECO3_TOP := $(TOP_LEVEL)_eco3
SIGNOFF_LEVELS ?= $(SIGNOFF_ECO2_ENGINE) $(SIGNOFF_ECO3_TOP)
SIGNOFF_CHECKS ?= eco2-check eco3-check

.PHONY: signoff signoff-layouts signoff-engine signoff-top signoff-eco1

# Run one level's whole sign-off, keep its output in a log beside its report, and pass on
# PASS or OPEN alone. A run that ends without a verdict line failed to run.
define run_signoff
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(1) from signoff/$(1).toml, output in $(SIGNOFF_LOGS)/$(1).log"
	@rm -f $(SIGNOFF_LOGS)/$(1).status
	@{ $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 \
	  | tee $(SIGNOFF_LOGS)/$(1).log
	@status=$$(cat $(SIGNOFF_LOGS)/$(1).status 2>/dev/null || echo missing); \
	  verdict=$$(grep -a "^SIGNOFF " $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
	  case "$$verdict" in \
	    "SIGNOFF PASS "*|"SIGNOFF OPEN "*) test "$$status" = 0 || { echo "signoff: $(1) ended with exit $$status"; exit 1; } ;; \
	    "") echo "signoff: $(1) gave no verdict (exit $$status)"; exit 1 ;; \
	    *) echo "signoff: $(1) failed: $$verdict"; exit 1 ;; \
	  esac
endef

signoff-engine:
	$(call run_signoff,$(ENGINE_LEVEL))

signoff-top:
	$(call run_signoff,$(TOP_LEVEL))

signoff-eco1:
	$(call run_signoff,$(SIGNOFF_ECO1))

# One level by its configuration's name: make signoff-level SIGNOFF_LEVEL=ldpc_engine_eco2
.PHONY: signoff-level
signoff-level:
	$(call run_signoff,$(SIGNOFF_LEVEL))

# Build the engine, the top and the ECOs in make calls of their own, since a top's synthesis
# stamp takes the engine's view into account only when make starts with that view present
signoff-layouts:
	$(MAKE) --no-print-directory $(SIGNOFF_ENGINE_BUILD)
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_BUILD)
	$(MAKE) --no-print-directory $(SIGNOFF_ECO1_BUILD)
	$(MAKE) --no-print-directory $(SIGNOFF_ECO2_BUILD)
	$(MAKE) --no-print-directory $(SIGNOFF_ECO3_BUILD)

# Layouts of every release, then one whole sign-off at a time of the newest release's levels
# (the engine first, whose report the top's levels check reads) and their own checks. A
# failed build stops the target, since nothing after it would judge the current layouts.
# The sign-off runs and the checks all run, and the target fails if any of them failed.
signoff:
	@echo "signoff: building the layouts, log in $(SIGNOFF_LOGS)/layouts.log"
	@mkdir -p $(SIGNOFF_LOGS); { $(MAKE) --no-print-directory signoff-layouts; echo $$? > $(SIGNOFF_LOGS)/layouts.status; } 2>&1 \
	  | tee $(SIGNOFF_LOGS)/layouts.log
	@test "$$(cat $(SIGNOFF_LOGS)/layouts.status)" = 0 || { echo "signoff: FAIL, the layouts were not built"; exit 1; }
	@failed=""; \
	  for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-level SIGNOFF_LEVEL=$$level || failed="$$failed $$level"; \
	  done; \
	  for checks in $(SIGNOFF_CHECKS); do \
	    echo "signoff: own checks ($$checks), log in $(SIGNOFF_LOGS)/$$checks.log"; \
	    { $(MAKE) --no-print-directory $$checks; echo $$? > $(SIGNOFF_LOGS)/$$checks.status; } 2>&1 \
	      | tee $(SIGNOFF_LOGS)/$$checks.log; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$checks.status)" = 0 || failed="$$failed $$checks"; \
	  done; \
	  for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(grep -a "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -n 1); \
	    echo "signoff: $$level: $${verdict:-no verdict}"; \
	    test -n "$$verdict" || failed="$$failed $$level"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	  echo "signoff: PASS, $(SIGNOFF_LEVELS) PASS or OPEN on pending rows, own checks pass"
