# ECO 3: bench, covers and mutants of the patched cluster

.PHONY: eco3-bench eco3-covers eco3-mutants

eco3-bench: eco3-sources
	signoff run signoff/hosur_ldpc_eco3.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD_DIR)/signoff/hosur_ldpc_eco3.bench

eco3-covers: eco3-sources
	python3 scripts/eco3_covers.py

eco3-mutants: eco3-sources
	signoff run signoff/hosur_ldpc_eco3.toml -j $(THREADS) --only mutants --out $(BUILD_DIR)/signoff/hosur_ldpc_eco3.mutants
