# UNIT TESTS AND FUNCTIONAL SIGN-OFF
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: test model-test signoff-function cases eco1-test

model-test:
	python3 -m pytest -q tests

cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

signoff-function:
	signoff run signoff/tical.toml --only $(SIGNOFF_FUNCTION) -j 8 --out build/signoff/function

# The ECO's patched copy: its model tests, then its sign-off level's lock,
# design and bench. Coverage and mutants of the copy run in make signoff.
eco1-test: eco1-src
	python3 -m pytest -q build/eco1/src/tests
	signoff run signoff/tical_eco1.toml --only lock,design,bench -j 8 --out build/signoff/eco1_function

test: model-test signoff-function eco1-test
