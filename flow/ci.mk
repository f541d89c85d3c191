# Continuous integration

.PHONY: ci
ci:
	$(PYTHON) scripts/run_ci.py
