# Reference model: the bench cases must match what the generator writes now

.PHONY: model-cases model-test

model: model-cases model-test

model-cases:
	@scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && \
	$(PYTHON) model/make_cases.py --output "$$scratch" && \
	diff -r -q "$$scratch" tests/cases && \
	echo "tests/cases matches model/make_cases.py"

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
