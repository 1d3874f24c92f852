# Mutant survivor checks

.PHONY: survivor-proofs

# Prove survivors 1 to 3 and measure survivor 4, each beside its bad input
survivor-proofs:
	formal/survivors/run.sh
