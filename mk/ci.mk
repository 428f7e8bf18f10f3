# Checks run on every landing

CI_OUT := build/ci

.PHONY: ci ci-function

# Run signoff's function checks on the RTL and the bench
ci-function:
	signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci:
	bash mk/ci_steps.sh
