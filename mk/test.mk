# UNIT TESTS AND FUNCTIONAL SIGN-OFF
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: test model-test signoff-function cases

model-test:
	python3 -m pytest -q tests

cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

signoff-function:
	signoff run signoff/tical.toml --only $(SIGNOFF_FUNCTION) -j 8 --out build/signoff/function

test: model-test signoff-function
