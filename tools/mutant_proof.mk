# Proof of the surviving translation cache mutant

MUTANT_PROOF_DIR ?= build/tcache_mutant

.PHONY: check-tcache-mutant check-tcache-mutant-broken

# Bit 2 of the replacement pointer increment inverted, which sign-off's mutant draw leaves alive
check-tcache-mutant:
	tools/tcache_mutant.sh 2 $(MUTANT_PROOF_DIR)/bit2

# Bit 0 inverted keeps the pointer at entry 0, so the proof must find a difference
check-tcache-mutant-broken:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@if tools/tcache_mutant.sh 0 $(MUTANT_PROOF_DIR)/bit0 > $(MUTANT_PROOF_DIR)/broken.log 2>&1; then \
	  cat $(MUTANT_PROOF_DIR)/broken.log; echo "tcache_mutant: the broken input passed"; exit 1; fi
	@if ! grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT_PROOF_DIR)/bit0/original.out; then \
	  cat $(MUTANT_PROOF_DIR)/broken.log; echo "tcache_mutant: failed on the broken input for another reason"; exit 1; fi
	@grep -h 'Verdict:\|FAIL' $(MUTANT_PROOF_DIR)/broken.log
	@echo "tcache_mutant: failed on the broken input, as it must"
