# ECO 1: bench, covers and mutants of the patched cluster

.PHONY: eco1-bench eco1-covers eco1-mutants

eco1-bench: eco1-sources
	signoff run signoff/hosur_ldpc_eco1.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD_DIR)/signoff/hosur_ldpc_eco1.bench

eco1-covers: eco1-sources
	python3 scripts/eco1_covers.py

eco1-mutants: eco1-sources
	signoff run signoff/hosur_ldpc_eco1.toml -j $(THREADS) --only mutants --out $(BUILD_DIR)/signoff/hosur_ldpc_eco1.mutants
