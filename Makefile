# Judith-BSF build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
CONFIG := signoff/judith_bsf.toml

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	FLOW_VARIANT=base \
	NUM_CORES=$(THREADS)
RESULTS := build/flow/results/ihp-sg13g2/judith_bsf/base

.PHONY: test cases check-cases lint bench mutants early synth floorplan place ci-place \
	check-floorplan route final signoff views clean

# Test command (CI)
test: check-cases
	signoff run $(CONFIG) --only lock,design,bench

# Model vectors
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

bench:
	signoff run $(CONFIG) --only design,bench

mutants:
	signoff run $(CONFIG) --only mutants

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

route:
	$(ORFS) route

final:
	$(ORFS) finish

clean:
	rm -rf build/flow build/signoff
