# Proofs that the surviving mutants change no output from reset, outside CI

FORMAL_DIR ?= build/formal
FORMAL_SECONDS ?= 900

# Survivors of the mutant check, each to be proved equal to the design
SURVIVING_MUTANTS := 2 95 25

# A mutant that the bench catches, which the same flow must find different, and its part of the
# block against itself, which it must prove
CAUGHT_MUTANT := 103

.PHONY: mutant-proofs

mutant-proofs:
	@status=0; \
	for mutant in $(SURVIVING_MUTANTS); do \
	  python3 scripts/mutant_proof.py $$mutant --out $(FORMAL_DIR) --seconds $(FORMAL_SECONDS) || status=1; \
	done; \
	python3 scripts/mutant_proof.py $(CAUGHT_MUTANT) --out $(FORMAL_DIR) --seconds $(FORMAL_SECONDS); \
	if [ $$? -ne 1 ]; then echo "mutant $(CAUGHT_MUTANT): the miter should differ"; status=1; fi; \
	python3 scripts/mutant_proof.py $(CAUGHT_MUTANT) --same --out $(FORMAL_DIR) --seconds $(FORMAL_SECONDS) || status=1; \
	exit $$status
