# Own tests of the sign-off's surviving mutants

MUTANT_CHECKS = $(PYTHON) $(TOOLS_DIR)/mutant_checks.py
MUTANT_PROOF_BUDGET ?= 600

# The counter wrap, clock gate and APB reset runs on the design, then each killed mutant
mutant-tests:
	$(MUTANT_CHECKS) simulate --out $(BUILD_DIR)/mutant-tests --threads $(TOOL_THREADS)

# Mutants that the sign-off found no test for, against the design in functional mode
mutant-proofs:
	$(MUTANT_CHECKS) prove --out $(BUILD_DIR)/mutant-proofs --threads $(TOOL_THREADS) \
		--budget $(MUTANT_PROOF_BUDGET)

.PHONY: mutant-tests mutant-proofs

# Mutants in release 1.3's saturating counters and metal revision, against the
# saturation run and the errors run on both revisions' patched trees
mutant-tests-saturate:
	$(MAKE) --no-print-directory saturate-tree
	$(MUTANT_CHECKS) saturate --out $(BUILD_DIR)/mutant-tests-saturate --threads $(TOOL_THREADS) \
		--tree $(BUILD_DIR)/saturate/tree --coalesce-tree $(BUILD_DIR)/coalesce_saturate/tree

.PHONY: mutant-tests-saturate
