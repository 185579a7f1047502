# kokkola-bgs build and check targets
PYTHON ?= python3
BUILD_DIR ?= $(CURDIR)/build
export BUILD_DIR

.PHONY: test model model-test ratio

test:
	$(PYTHON) scripts/run_tests.py

model:
	$(MAKE) -C murphi BUILD_DIR=$(BUILD_DIR)/murphi

model-test:
	$(PYTHON) -m pytest -q model/tests tests/cases
