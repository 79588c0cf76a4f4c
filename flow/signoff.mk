# Whole sign-off runs, engine first

.PHONY: signoff signoff-engine signoff-top

signoff: signoff-engine signoff-top

signoff-engine:
	signoff run signoff/$(ENGINE_LEVEL).toml -j $(THREADS)

signoff-top: signoff-engine
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS)
