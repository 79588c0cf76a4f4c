# Whole sign-off of the engine, the 1.0 top and the 1.1 top

SIGNOFF ?= signoff
SIGNOFF_LOGS ?= $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ENGINE_BUILD ?= engine-route engine-gds engine-views
SIGNOFF_TOP_BUILD ?= top-route top-gds top-views
# The ECO's sign-off also reads the patched bench, which no layout stage writes
SIGNOFF_ECO1_BUILD ?= eco1-sources eco1-route eco1-gds eco1-views
SIGNOFF_ECO1 := hosur_ldpc_eco1
SIGNOFF_CHECKS ?= check eco1-check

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

# Build the engine, the top and the ECO on the routed top in make calls of their own, since
# a top's synthesis stamp takes the engine's view into account only when make starts with
# that view present
signoff-layouts:
	$(MAKE) --no-print-directory $(SIGNOFF_ENGINE_BUILD)
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_BUILD)
	$(MAKE) --no-print-directory $(SIGNOFF_ECO1_BUILD)

# Layouts, then one whole sign-off at a time and the own checks of each top in a make of
# its own. A failed build stops the target, since nothing after it would judge the current
# layouts. The sign-off runs and the checks all run, and the target fails if any of them
# failed.
signoff:
	@echo "signoff: building the layouts, log in $(SIGNOFF_LOGS)/layouts.log"
	@mkdir -p $(SIGNOFF_LOGS); { $(MAKE) --no-print-directory signoff-layouts; echo $$? > $(SIGNOFF_LOGS)/layouts.status; } 2>&1 \
	  | tee $(SIGNOFF_LOGS)/layouts.log
	@test "$$(cat $(SIGNOFF_LOGS)/layouts.status)" = 0 || { echo "signoff: FAIL, the layouts were not built"; exit 1; }
	@failed=""; \
	  for step in signoff-engine signoff-top signoff-eco1; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  for checks in $(SIGNOFF_CHECKS); do \
	    echo "signoff: own checks ($$checks), log in $(SIGNOFF_LOGS)/$$checks.log"; \
	    { $(MAKE) --no-print-directory $$checks; echo $$? > $(SIGNOFF_LOGS)/$$checks.status; } 2>&1 \
	      | tee $(SIGNOFF_LOGS)/$$checks.log; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$checks.status)" = 0 || failed="$$failed $$checks"; \
	  done; \
	  for level in $(ENGINE_LEVEL) $(TOP_LEVEL) $(SIGNOFF_ECO1); do \
	    verdict=$$(grep -a "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -n 1); \
	    echo "signoff: $$level: $${verdict:-no verdict}"; \
	    test -n "$$verdict" || failed="$$failed $$level"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	  echo "signoff: PASS, the engine and both tops PASS or OPEN on pending rows, own checks pass"
