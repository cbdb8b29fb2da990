.PHONY: model mutant-proofs
model:
	sh formal/run.sh build/formal

mutant-proofs:
	sh formal/mutants/run.sh build/mutant-proofs
