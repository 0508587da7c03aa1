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

.PHONY: test cases check-cases bench mutants xcheck clock-alignment ci-flow early \
	synth floorplan place route final clean

# Test command (CI)
test: check-cases xcheck clock-alignment
	signoff run $(CONFIG) --only lock,design,bench,mutants

# Four-state simulation from reset and divided-clock alignment (RTL)
xcheck:
	tests/xcheck/run_xcheck.sh build/xcheck

clock-alignment:
	tests/clock_alignment/run_clock_alignment.sh build/clock_alignment

# Model vectors
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

bench:
	signoff run $(CONFIG) --only design,bench

mutants:
	signoff run $(CONFIG) --only mutants

# Synthesis through placement, floorplan targets and early sign-off (CI)
ci-flow:
	THREADS=$(THREADS) scripts/ci_flow.sh
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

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
