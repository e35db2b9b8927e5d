# Formal proofs of the mutants that no port observes

PROOFS_BUILD ?= build/formal
PROOF_JOBS ?= 4
# only the checks whose names contain this text, all when empty
PROOFS ?=

.PHONY: proofs

proofs:
	tests/formal/run.sh --build $(PROOFS_BUILD) -j $(PROOF_JOBS) $(PROOFS)
