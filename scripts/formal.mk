# Decided proofs on the tone path's control and the channel loader, for every release

FORMAL_DIR ?= build/formal
# time limit of one solver query, solver processes at once, and the releases (all by default)
FORMAL_SECONDS ?= 600
FORMAL_JOBS ?= 4
FORMAL_RELEASES ?=

# Solver
# The proofs' SMT solver comes from PyPI into a folder of its own under build/.
FORMAL_PYTHON := $(FORMAL_DIR)/venv/bin/python
FORMAL_SOLVER := bitwuzla==0.9.1

$(FORMAL_PYTHON):
	python3 -m venv $(FORMAL_DIR)/venv
	$(FORMAL_DIR)/venv/bin/pip install --quiet $(FORMAL_SOLVER)

# Every release's patched RTL, as make copies it
FORMAL_DESIGNS := design.json \
  $(foreach release,1.1 1.2 2.0 1.3 3.0 3.1 3.2 3.3 3.4 3.5,$(RELEASE_DESIGN_$(release)))

# The lanes' proof of mutant 25, on the copies that the pool's proofs made. Without its script
# mutant 25 has no decided proof and the target fails.
LANE_PROOF ?= scripts/lane_proof.py
LANE_PROOF_FLAGS = --no-make --out $(FORMAL_DIR)/lane --jobs $(FORMAL_JOBS) --seconds $(FORMAL_SECONDS) \
  $(FORMAL_RELEASES)

.PHONY: mutant-proofs mutant-proof-faults

# The pool's invariants and the loader's pointers are proved, mutants 2, 95 and 25 proved equal
# to the design, mutant 103 found different and the design proved equal to itself, on the cut of
# every release with cut files of their own. Any other verdict fails.
PROJECT_CHECKS += mutant-proofs

mutant-proofs: $(FORMAL_PYTHON) $(FORMAL_DESIGNS)
	@status=0; \
	python3 scripts/mutant_proof.py --out $(FORMAL_DIR) --seconds $(FORMAL_SECONDS) \
	  --jobs $(FORMAL_JOBS) --solver-python $(FORMAL_PYTHON) \
	  $(addprefix --release ,$(FORMAL_RELEASES)) || status=1; \
	if [ -f $(LANE_PROOF) ]; then python3 $(LANE_PROOF) $(LANE_PROOF_FLAGS) || status=1; \
	else echo "mutant 25: UNDECIDED, no proof ($(LANE_PROOF) is missing)"; status=1; fi; \
	exit $$status

# Each assertion seen to fail on a planted wrong invariant or RTL fault, in scratch copies, and
# an SRAM clock gate's fault in one copy of a miter seen at the outputs. The lanes' proof plants
# a wrong relation, a wrong invariant and an RTL fault on release 1.0.
mutant-proof-faults: $(FORMAL_PYTHON) design.json $(RELEASE_DESIGN_1.3)
	@status=0; \
	python3 scripts/mutant_proof.py --out $(FORMAL_DIR)/faults --seconds $(FORMAL_SECONDS) \
	  --jobs $(FORMAL_JOBS) --solver-python $(FORMAL_PYTHON) --all-faults || status=1; \
	python3 $(LANE_PROOF) --faults --no-make --out $(FORMAL_DIR)/lane_faults --jobs $(FORMAL_JOBS) \
	  --seconds $(FORMAL_SECONDS) || status=1; \
	exit $$status

