MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2

.PHONY: model model-faults

# every model at its checked sizes, each run must pass
model:
	python3 $(MURPHI_DIR)/run_models.py --build $(MURPHI_BUILD) --threads $(MURPHI_THREADS)

# each fault and broken model must fail with its own message; the design
# faults write their traces to tests/cases
model-faults:
	python3 $(MURPHI_DIR)/run_models.py --faults --build $(MURPHI_BUILD)/faults --traces tests/cases
