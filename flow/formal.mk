# Proofs that mutants of the RTL change no output

FORMAL_DIR ?= $(BUILD_DIR)/formal
SBY ?= sby

# Tasks of each proof file, and their checks on a weakened input, which must find a counterexample
FORMAL_LANE := table sorter_55 sorter_80 sorter_81 sorter_97 sorter_191 candidates_61
FORMAL_LANE_OPEN := open_table open_sorter_55 open_sorter_80 open_sorter_81 open_sorter_97 open_sorter_191 \
                    open_candidates_61
FORMAL_HANDSHAKE := proof reach
FORMAL_HANDSHAKE_OPEN := open_clock open_start
FORMAL_CONTROL := proof
FORMAL_CONTROL_OPEN := open_reset

.PHONY: formal formal-selftest

# Run the tasks of one proof file and stop unless each ends with the status given. An unknown
# or failed proof, a crash and a missing status all fail. The proof files name their sources
# relative to formal/, so they run from there.
define run_formal
	@command -v $(SBY) >/dev/null || { echo "formal: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for task in $(2); do \
	  work=$(abspath $(FORMAL_DIR))/$(1)_$$task; \
	  start=$$(date +%s); \
	  (cd formal && $(SBY) -f -j $(THREADS) -d $$work $(1).sby $$task) > $(FORMAL_DIR)/$(1)_$$task.log 2>&1; \
	  status=$$(cut -d' ' -f1 $$work/status 2>/dev/null || echo MISSING); \
	  if [ "$$status" = "$(3)" ]; then result=ok; else result=WRONG; failed=1; fi; \
	  echo "formal: $(1) $$task $$status (expected $(3)) $$(( $$(date +%s) - start )) s $$result"; \
	  if [ $$result = WRONG ]; then grep -h "failed assertion\|DONE\|ERROR" $(FORMAL_DIR)/$(1)_$$task.log | tail -n 5; fi; \
	done; \
	exit $$failed
endef

formal:
	$(call run_formal,lane,$(FORMAL_LANE),PASS)
	$(call run_formal,handshake,$(FORMAL_HANDSHAKE),PASS)
	$(call run_formal,control,$(FORMAL_CONTROL),PASS)

formal-selftest:
	$(call run_formal,lane,$(FORMAL_LANE_OPEN),FAIL)
	$(call run_formal,handshake,$(FORMAL_HANDSHAKE_OPEN),FAIL)
	$(call run_formal,control,$(FORMAL_CONTROL_OPEN),FAIL)
