# Judith-BSF build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
# Hold margins, in ns: after the tree, one corner a session; in global
# routing's two-corner repair, a margin below any slack, which repairs nothing.
# The tree stage repairs to zero slack. Its estimate meets the routed skews
# within 0.01 ns, and the ECO repairs against sign-off's extraction anyway;
# at 0.05 ns 397 of the 604 endpoints that t3 repaired had positive slack.
CTS_HOLD_MARGIN ?= 0.0
GRT_HOLD_MARGIN ?= -10
CONFIG := signoff/judith_bsf.toml

ORFS_VARIANT = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(THREADS) \
	FLOW_VARIANT
ORFS = $(ORFS_VARIANT)=base
RESULTS := build/flow/results/ihp-sg13g2/judith_bsf/base

.PHONY: synth-diagnosis test function-signoff skew-depth-8 skew-depth-12 cases check-cases bench mutants xcheck clock-alignment skew-depth mutant-proofs estimator-equivalence ci-flow \
	crossing-injection crossing-injection-negative core-reset-skew synth floorplan place cts route final routed-timing eco eco-edges signoff views own-checks \
	own-checks-negative skew-slow skew-fast floorplan-check region-density scan-shift clock-alignment-routed floorplan-image crossing-report hold-count hold-classes power-groups power-idle bank-duty gate-edges gate-edges-negative clean \
	start pin-positions icarus-case reset-ports reset-ports-negative stripe-restart stripe-restart-negative presetn-netlist presetn-window presetn-window-negative lef-compare \
	lef-compare-negative antenna-strict antenna-strict-negative

# Test command (CI)
# Its checks are independent of each other and run side by side, TEST_JOBS
# at a time with THREADS build jobs each, the longest first; each check's
# output is printed whole when it ends; every check runs, and any failure
# fails the command.
TEST_JOBS ?= 3
TEST_CHECKS := function-signoff skew-depth-8 skew-depth-12 crossing-injection gate-edges mutant-proofs \
	estimator-equivalence check-cases xcheck clock-alignment reset-ports core-reset-skew stripe-restart
test:
	$(MAKE) --no-print-directory -k -j$(TEST_JOBS) --output-sync=target $(TEST_CHECKS)

# Sign-off's function checks: the locked files, the design's description,
# the bench, its coverage and the mutants
function-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# Clock gates pass edges only on their banks' load conditions; the bad input,
# one header gate always open as its surviving mutant has it, must fail
gate-edges:
	THREADS=$(THREADS) tests/gates/run_gate_edges.sh build/gates
gate-edges-negative:
	! THREADS=$(THREADS) tests/gates/run_gate_edges.sh --bad build/gates_bad

# Every port but APB under rst_n, driven through the reset and at each
# synchronizer's release edge; the bad inputs, three planted faults on copies
# of the RTL, must each fail
reset-ports:
	tests/reset_ports/run_reset_ports.sh build/reset_ports
reset-ports-negative:
	tests/reset_ports/run_reset_ports.sh --bad build/reset_ports_bad

# A stripe enabled again without a reset, after a disable in the prefill while
# rows are written and after one while streaming, runs as the model's stripe
# from an empty buffer, and so does the same stripe on a block fresh from reset
stripe-restart:
	tests/stripe_restart/run_stripe_restart.sh build/stripe_restart
# The bad input, a stripe buffer that keeps its row-written flag through idle,
# must fail the bench (status 1); a run that cannot be made (status 2) fails
stripe-restart-negative:
	tests/stripe_restart/run_stripe_restart.sh --bad build/stripe_restart_bad; test $$? = 1

# Top-level bench at SKEW_DEPTH 8 and 12 (DR-8); sign-off runs the build's depth.
# make test runs each depth as a check of its own.
skew-depth:
	THREADS=$(THREADS) tests/skew_depth/run_skew_depth.sh build/skew_depth 8 12
skew-depth-8 skew-depth-12: skew-depth-%:
	THREADS=$(THREADS) tests/skew_depth/run_skew_depth.sh build/skew_depth_$* $*

# Top-level bench with random capture delay at every synchronizer's first stage, seeds 1 to 4
crossing-injection:
	THREADS=$(THREADS) tests/crossing_injection/run_crossing_injection.sh build/crossing_injection

# The same on RTL whose commit request presetn resets, which the presetn stripe must find
crossing-injection-negative:
	THREADS=$(THREADS) tests/crossing_injection/run_presetn_fault.sh build/crossing_injection_fault

# Status reads and irq across rst_n, with the clear of the pclk-side status and count synchronizers
# and of the count bases 0.3 ns later than the rest of the pclk side
core-reset-skew:
	tests/core_reset_skew/run_core_reset_skew.sh build/core_reset_skew

# Mutants that the design review lists as changing no output
mutant-proofs:
	tests/formal/make_reload_done_mutant.sh build/formal/bsf_config_port_mutant.sv
	RELOAD_DONE_MUTANT=build/formal/bsf_config_port_mutant.sv \
	  sby -j 2 -f tests/formal/reload_done_mutant.sby --prefix build/formal/reload_done_mutant

# Estimator of release r11 against the current one, every output from reset
estimator-equivalence:
	sby -j 2 -f tests/formal/estimator_equivalence.sby --prefix build/formal/estimator_equivalence

# Four-state simulation from reset and divided-clock alignment (RTL)
xcheck:
	tests/xcheck/run_xcheck.sh build/xcheck

# Icarus's $isunknown of a concatenation reads stale bits left by an earlier
# system call; the minimal case shows Icarus report unknown where Verilator
# and the standard say known
icarus-case:
	tests/xcheck/icarus_case/run.sh build/xcheck_icarus_case | tee build/xcheck_icarus_case.log
	grep -q '^ISUNKNOWN STALE' build/xcheck_icarus_case.log && grep -q '^ISUNKNOWN CONSISTENT' build/xcheck_icarus_case.log

clock-alignment:
	tests/clock_alignment/run_clock_alignment.sh build/clock_alignment

# Synthesis variants side by side, each counted by unit and timed before
# placement (run r18); the generic ABC pass takes about an hour
SYNTH_DIAGNOSIS_OUT ?= build/synth_diagnosis
synth-diagnosis:
	scripts/synth_diagnosis.sh $(SYNTH_DIAGNOSIS_OUT) $(SYNTH_DIAGNOSIS_VARIANTS)

# Model vectors
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check
	mkdir -p build
	$(PYTHON) scripts/power_sources.py build/judith_bsf.power.toml
	cmp build/judith_bsf.power.toml signoff/judith_bsf.power.toml

bench:
	signoff run $(CONFIG) --only design,bench

mutants:
	signoff run $(CONFIG) --only mutants

# Synthesis through placement, floorplan targets and early sign-off (CI)
ci-flow:
	$(ORFS) place
	FLOORPLAN_ODB=$(RESULTS)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The tree stage repairs setup only. Every SRAM input pin and every gate that
# an SRAM output drives then gets an antenna diode beside it
# (flow/macro_diode_stage.tcl), and the trees' scan clock inputs are
# padded to one shift-mode mean (flow/scan_clock_balance.tcl). Hold is repaired on its database one
# corner a session, slow then fast, where each divided clock carries its own
# corner's latency, in the functional and then the shift constraints; the
# stamp marks a tree database already repaired.
CTS_HOLD_STAMP := $(RESULTS)/4_cts.hold_repaired
HOLD_LOGS := build/flow/logs/ihp-sg13g2/judith_bsf/base
cts:
	$(ORFS) cts
	if [ ! -e $(CTS_HOLD_STAMP) ] || [ $(RESULTS)/4_cts.odb -nt $(CTS_HOLD_STAMP) ]; then \
		DIODE_INPUT=$(RESULTS)/4_cts.odb DIODE_OUTPUT=$(RESULTS)/4_cts.odb \
			openroad -threads $(THREADS) -exit -no_init flow/macro_diode_stage.tcl \
			> $(HOLD_LOGS)/4_2_macro_diodes.log 2>&1 || exit 1; \
		BALANCE_INPUT=$(RESULTS)/4_cts.odb BALANCE_OUTPUT=$(RESULTS)/4_cts.odb \
			openroad -threads $(THREADS) -exit -no_init flow/scan_clock_balance.tcl \
			> $(HOLD_LOGS)/4_2_scan_clock.log 2>&1 || exit 1; \
		for mode in func shift; do for corner in slow fast; do \
			HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_INPUT=$(RESULTS)/4_cts.odb HOLD_OUTPUT=$(RESULTS)/4_cts.odb \
			HOLD_SLACK_MARGIN=$(CTS_HOLD_MARGIN) \
			openroad -threads $(THREADS) -exit -no_init flow/hold_repair.tcl \
				> $(HOLD_LOGS)/4_2_hold_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; done; \
		touch $(CTS_HOLD_STAMP); \
	fi

# Global routing repairs slew, capacitance and setup with both corners loaded;
# its hold margin lies below any slack, so that it adds no hold buffers, which
# the ECO repairs one corner a session against sign-off's extraction
route: cts
	$(ORFS) route HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN)

final: route
	$(ORFS) finish

# ECO on the routed database: a functional round, a shift round and a last
# setup round, which ends with a shift hold session at the fast corner, since
# its setup repair sees only the functional constraints. A round's edits and
# its setup, slew and capacitance repair run with both corners loaded. Its
# hold repair follows in one session a corner, fast then slow (ECO_HOLD),
# where each divided clock carries its own corner's latency. Every session reads sign-off's extraction of the very database it
# loads (ECO_TIMING), so that no net that an earlier session changed or made
# is timed against wires that no longer match, or without wires. Each session
# routes its own cells, since incremental routing only routes nets made in its
# own session.
ECO := build/flow/results/ihp-sg13g2/judith_bsf/eco
ECO_RUNS := build/flow/results/ihp-sg13g2/judith_bsf
ECO_REPORTS := build/flow/reports/ihp-sg13g2/judith_bsf/eco
ROUTED_SIGNOFF := build/signoff/routed
FILL := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ECO_RUN = ECO_SPEF_SLOW=$$(ls $(1)/parasitics/slow_*.spef) ECO_SPEF_FAST=$$(ls $(1)/parasitics/fast_*.spef) \
	ECO_REPORTS=$(ECO_REPORTS) FILL_CELLS="$(FILL)" \
	openroad -threads $(THREADS) -exit -no_init flow/eco.tcl
# Hold repair of round $(1) from $(2) to $(3), the fast session against the
# extraction of $(2) in $(4), the slow one against that of the fast session's
# database
ECO_HOLD = ECO_MODE=$(1) ECO_CORNER=fast ECO_INPUT=$(2) ECO_OUTPUT=$(ECO)/$(1)_hold_fast.odb $(call ECO_RUN,$(4)) && \
	$(call ECO_TIMING,$(1)_hold_fast) && \
	ECO_MODE=$(1) ECO_CORNER=slow ECO_INPUT=$(ECO)/$(1)_hold_fast.odb ECO_OUTPUT=$(3) \
	$(call ECO_RUN,build/signoff/$(1)_hold_fast)
# Sign-off's extraction and timing of the ECO database $(ECO)/$(1).odb, in
# build/signoff/$(1); only missing parasitics stop here
ECO_TIMING = mkdir -p $(ECO_RUNS)/$(1) && cp $(ECO)/$(1).odb $(ECO_RUNS)/$(1)/6_final.odb && \
	cp $(RESULTS)/1_2_yosys.v $(ECO_RUNS)/$(1)/ && \
	{ signoff run $(CONFIG) --only parasitics,slack -D run=$(ECO_RUNS)/$(1) --out build/signoff/$(1) -j $(THREADS) || true; } && \
	ls build/signoff/$(1)/parasitics/slow_*.spef build/signoff/$(1)/parasitics/fast_*.spef
# Hold slack of each endpoint at the fast corner alone, which the last
# round's edits with both corners loaded cannot see
ECO_LOGS := build/flow/logs/ihp-sg13g2/judith_bsf/eco
HOLD_LIST = ECO_SPEF_FAST=$$(ls $(1)/parasitics/fast_*.spef) openroad -exit -no_init flow/hold_endpoints.tcl
# Delay ahead of a branch root, in ns: by default what the project's clock
# check finds missing at the slow corner on the routed database, written to
# ECO_TRIM; a value given here takes its place
ECO_CLOCK_TRIM ?=
ECO_TRIM := $(ROUTED_SIGNOFF)/clock_trim.txt
# The last round's trim, where the functional round's left a domain outside
# its window, from the shift round's database and extraction
ECO_SETUP_TRIM := $(ECO)/clock_trim_setup.txt
# How far inside its insertion window a trim brings a branch that lies
# outside it, in ns; the clock check asks for it and the ECO holds to it
export CLOCK_TRIM_INSIDE := 0.04

# Its misses are what the ECO repairs, so only missing parasitics stop here
routed-timing: final
	signoff run $(CONFIG) --only parasitics,slack,clocks,electrical -D run=$(RESULTS) \
		--out $(ROUTED_SIGNOFF) -j $(THREADS) || true
	ls $(ROUTED_SIGNOFF)/parasitics/slow_*.spef $(ROUTED_SIGNOFF)/parasitics/fast_*.spef

eco: routed-timing
	mkdir -p $(ECO) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_TRIM)
	CLOCK_REPORT_ODB=$(RESULTS)/6_final.odb CLOCK_REPORT_CORNER=slow CLOCK_REPORT_TRIM=$(ECO_TRIM) \
		CLOCK_REPORT_SPEF=$(wildcard $(ROUTED_SIGNOFF)/parasitics/slow_*.spef) \
		openroad -exit -no_init scripts/clock_skew_report.tcl > $(ROUTED_SIGNOFF)/clock_skew_slow.log 2>&1 || true
	trim="$(ECO_CLOCK_TRIM)"; [ -n "$$trim" ] || trim="$$(cat $(ECO_TRIM))" && \
		ECO_MODE=func ECO_CLOCK_TRIM="$$trim" \
		ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(ECO)/eco_func_edit.odb $(call ECO_RUN,$(ROUTED_SIGNOFF))
	$(call ECO_TIMING,eco_func_edit)
	$(call ECO_HOLD,func,$(ECO)/eco_func_edit.odb,$(ECO)/eco_func.odb,build/signoff/eco_func_edit)
	$(call ECO_TIMING,eco_func)
	$(call ECO_HOLD,shift,$(ECO)/eco_func.odb,$(ECO)/eco_shift.odb,build/signoff/eco_func)
	$(call ECO_TIMING,eco_shift)
	ECO_MODE=setup ECO_INPUT=$(ECO)/eco_shift.odb HOLD_ENDPOINTS=$(ECO)/hold_setup.txt \
		$(call HOLD_LIST,build/signoff/eco_shift) > $(ECO_LOGS)/hold_setup.log 2>&1
	rm -f $(ECO_SETUP_TRIM)
	CLOCK_REPORT_ODB=$(ECO)/eco_shift.odb CLOCK_REPORT_CORNER=slow CLOCK_REPORT_TRIM=$(ECO_SETUP_TRIM) \
		CLOCK_REPORT_SPEF=$$(ls build/signoff/eco_shift/parasitics/slow_*.spef) \
		openroad -exit -no_init scripts/clock_skew_report.tcl > build/signoff/eco_shift/clock_skew_slow.log 2>&1 || true
	sed -n '/^Domain skew/,/^$$/p;/^clock trims/p' build/signoff/eco_shift/clock_skew_slow.log
	trim="$$(cat $(ECO_SETUP_TRIM))" && ECO_MODE=setup ECO_CLOCK_TRIM="$$trim" ECO_HOLD_ENDPOINTS=$(ECO)/hold_setup.txt \
		ECO_INPUT=$(ECO)/eco_shift.odb ECO_OUTPUT=$(ECO)/eco_setup_edit.odb $(call ECO_RUN,build/signoff/eco_shift)
	$(call ECO_TIMING,eco_setup_edit)
	$(call ECO_HOLD,setup,$(ECO)/eco_setup_edit.odb,$(ECO)/eco_setup.odb,build/signoff/eco_setup_edit)
	$(call ECO_TIMING,eco_setup)
	ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=$(ECO)/eco_setup.odb ECO_OUTPUT=$(ECO)/eco_last.odb \
		$(call ECO_RUN,build/signoff/eco_setup)
	$(MAKE) eco-edges

# The ECO's last stage: register and spare flop clock pins with a slow edge
# get a clock buffer beside them on the rounds' database (eco_last.odb), which
# then takes the flow's final report and GDS
eco-edges:
	$(call ECO_TIMING,eco_last)
	ECO_MODE=edges ECO_INPUT=$(ECO)/eco_last.odb ECO_OUTPUT=$(ECO)/6_1_fill.odb $(call ECO_RUN,build/signoff/eco_last)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/1_2_yosys.v $(ECO)/
	$(ORFS_VARIANT)=eco do-6_report do-gds

# Release 3.0's final database, rebuilt from commit d75052e's committed files:
# its tree is exported into the build folder and its own flow runs there to
# its final database at 8 threads. The rebuilt database must repeat release
# 3.0's (run r24) exactly: its digest of cells, connections, wires, supplies
# and outline must equal the committed one. An existing start is kept when
# its digest matches. The script runs the rebuild, so that make -n runs none
# of it.
START_COMMIT := d75052e
START_DIR := build/start/$(START_COMMIT)
START_RESULTS := $(START_DIR)/build/flow/results/ihp-sg13g2/judith_bsf
START_DB := $(START_RESULTS)/eco/6_final.odb
START_DIGEST := build/start/digest.txt
start:
	scripts/build_start.sh $(START_COMMIT) $(START_DIR) $(START_DIGEST) eco/eco1/start_digest.txt

# The flow's pin positions (flow/pins_release_3_0.txt) are written from the
# start's final database
pin-positions: start
	PIN_POSITIONS_ODB=$(START_DB) PIN_POSITIONS_OUT=flow/pins_release_3_0.txt \
		PIN_POSITIONS_SOURCE="release 3.0's final database (make start, commit d75052e), whose ports, pins and outline release 3.1 kept" \
		openroad -exit -no_init scripts/pin_positions.tcl

# Release 4.3: the full implementation of the current RTL at the 200 MHz
# grade, synthesis to the ECO's routed database, beside the rebuild of
# release 3.0's final database (make start), whose ports, pins, pin order and
# outline the frozen check holds; then sign-off of the ECO's database and the
# project's own checks on it. The start runs in the background at its own 8
# threads while the implementation runs at THREADS. Release 3.1 (functional
# ECO 1, the 176 MHz grade) is signed off from its commit, e7d34fb.
SIGNED ?= $(ECO)
PLACED ?= $(RESULTS)/3_place.odb
signoff:
	mkdir -p build/start
	status=0; \
	scripts/build_start.sh $(START_COMMIT) $(START_DIR) $(START_DIGEST) eco/eco1/start_digest.txt \
		> build/start/build_start.log 2>&1 & start_pid=$$!; \
	$(MAKE) eco || status=1; \
	wait $$start_pid || { tail -n 20 build/start/build_start.log; echo "start: FAIL, see build/start/build_start.log"; status=1; }; \
	tail -n 3 build/start/build_start.log; \
	if [ $$status -eq 0 ]; then \
		signoff run $(CONFIG) -j $(THREADS) || status=1; \
		$(MAKE) -k own-checks || status=1; \
	fi; \
	exit $$status

# Hand-off views of the ECO database: GDS, LEF, netlists, SPEF for each
# corner, and Liberty and SDC for each mode and corner, each read back
VIEWS_RUN ?= $(SIGNED)
VIEWS_OUT ?= build/views
views:
	THREADS=$(THREADS) scripts/write_views.sh $(VIEWS_RUN) $(VIEWS_OUT) $(PARASITICS)

# The hand-off LEF's outline and pins against release 3.1's, whose abstract
# (scripts/lef_abstract.py) is committed: the 200 MHz releases take release 3.1's
# place on the chip. The bad input, release 3.1's abstract with one pin moved
# by one track, must fail.
LEF_REFERENCE := tests/cases/release_3_1_lef_abstract.txt
lef-compare:
	$(PYTHON) scripts/lef_abstract.py $(VIEWS_OUT)/judith_bsf.lef --compare $(LEF_REFERENCE)
lef-compare-negative:
	mkdir -p build/negative
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		m = re.search(r"^    RECT (\S+) (\S+) (\S+) (\S+)$$", text, re.M); x0, y0, x1, y1 = map(float, m.groups()); \
		print(text[:m.start()] + "    RECT %g %g %g %g" % (x0 + 0.48, y0, x1 + 0.48, y1) + text[m.end():], end="")' \
		$(LEF_REFERENCE) > build/negative/lef_abstract_moved.txt
	! cmp -s $(LEF_REFERENCE) build/negative/lef_abstract_moved.txt
	! $(PYTHON) scripts/lef_abstract.py $(VIEWS_OUT)/judith_bsf.lef --compare build/negative/lef_abstract_moved.txt

# Placed cells coloured by unit beside the SRAMs, without the power grid
FLOORPLAN_IMAGE_DB ?= $(SIGNED)/6_final.odb
FLOORPLAN_IMAGE ?= build/judith_bsf_floorplan.png
floorplan-image:
	openroad -python -exit scripts/floorplan_image.py $(FLOORPLAN_IMAGE_DB) $(FLOORPLAN_IMAGE)

# The project's own checks on the signed-off database; each runs, and any miss fails.
# The crossing report runs the skew checks of both corners (skew-slow and
# skew-fast) with the same rules, and more.
PARASITICS ?= build/signoff/judith_bsf/parasitics
own-checks: crossing-report floorplan-check scan-shift xcheck clock-alignment clock-alignment-routed gate-edges \
	reset-ports presetn-netlist presetn-window antenna-strict

# The antenna rule on the signed-off GDS, with the gates and wires inside the
# SRAMs, counting a driver or a diode only from the metal that joins it
# (scripts/antenna_strict.sh, about a quarter of an hour). The bad inputs, made at
# run time (tests/antenna/antenna_cases.py), a gate under a Metal4 plate with
# no diode and the same with a diode that only Metal5 joins, and the final GDS
# with every antenna diode taken out (tests/antenna/strip_diodes.py), must each
# fail, and the small gate with its diode joined on Metal1 must pass.
ANTENNA_GDS ?= $(SIGNED)/6_final.gds
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) judith_bsf build/antenna_strict
antenna-strict-negative:
	$(PYTHON) tests/antenna/antenna_cases.py build/negative/antenna_cases
	$(PYTHON) tests/antenna/strip_diodes.py $(ANTENNA_GDS) judith_bsf build/negative/antenna_cases/judith_bsf.gds
	status=0; \
	for case in antenna_bad antenna_late_diode judith_bsf; do \
		if scripts/antenna_strict.sh build/negative/antenna_cases/$$case.gds $$case build/negative/antenna_$$case; then \
			echo "antenna-strict-negative: $$case DID NOT FAIL"; status=1; \
		else echo "antenna-strict-negative: $$case fails"; fi; \
	done; \
	scripts/antenna_strict.sh build/negative/antenna_cases/antenna_good.gds antenna_good build/negative/antenna_antenna_good \
		|| { echo "antenna-strict-negative: antenna_good FAILED"; status=1; }; \
	exit $$status

# Each own check on a bad input made at run time; any check that passes its
# bad input fails this. Without a slow-corner SPEF the skew report estimates
# wires from placement.
NEGATIVE_OUT ?= build/negative
NEGATIVE_PLACED ?= $(RESULTS)/3_place.odb
NEGATIVE_CLOCKED ?= $(RESULTS)/6_final.odb
NEGATIVE_NETLIST ?= $(RESULTS)/6_final.v
NEGATIVE_SPEF ?=
own-checks-negative:
	tests/negative/run_negative.sh $(NEGATIVE_OUT) $(NEGATIVE_PLACED) $(NEGATIVE_CLOCKED) \
		$(NEGATIVE_NETLIST) $(NEGATIVE_SPEF)

# Without its corner's SPEF a skew check fails rather than estimate wires
skew-slow skew-fast: skew-%:
	spef=$$(ls $(PARASITICS)/$*_*.spef) && \
	CLOCK_REPORT_ODB=$(SIGNED)/6_final.odb CLOCK_REPORT_CORNER=$* CLOCK_REPORT_SPEF=$$spef \
		openroad -exit -no_init scripts/clock_skew_report.tcl

# Per-crossing clock report of the signed-off database at both corners, with
# sign-off's parasitics. Each corner's summary is printed; every pair and every
# pair left out are in its report file.
CROSSING_ODB ?= $(SIGNED)/6_final.odb
CROSSING_PARASITICS ?= $(PARASITICS)
CROSSING_OUT ?= build/signoff/crossings
crossing-report:
	mkdir -p $(CROSSING_OUT)
	status=0; \
	for corner in slow fast; do \
		report=$(CROSSING_OUT)/crossings_$$corner.rpt; \
		log=$(CROSSING_OUT)/crossings_$$corner.log; \
		rm -f $$report $$log; \
		spef=$$(ls $(CROSSING_PARASITICS)/$${corner}_*.spef 2>/dev/null); \
		if [ "$$(echo $$spef | wc -w)" -ne 1 ]; then \
			echo "crossing-report: FAIL, no single $$corner SPEF in $(CROSSING_PARASITICS)"; status=1; continue; \
		fi; \
		CLOCK_REPORT_ODB=$(CROSSING_ODB) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$$spef \
			CLOCK_REPORT_CROSSINGS=$$report \
			openroad -threads $(THREADS) -exit -no_init scripts/clock_skew_report.tcl > $$log 2>&1 || status=1; \
		if [ -f $$report ]; then sed -n 'p;/^crossing report:/q' $$report; else tail -n 5 $$log; status=1; fi; \
	done; \
	exit $$status

# Utilization counts the scan netlist, so the check reads the placed database
floorplan-check:
	FLOORPLAN_ODB=$(PLACED) openroad -exit -no_init scripts/check_floorplan.tcl

# Standard-cell density of each floorplan region and its area by unit
REGION_ODB ?= $(RESULTS)/3_place.odb
region-density:
	REGION_ODB=$(REGION_ODB) openroad -exit -no_init scripts/region_density.tcl

scan-shift:
	scripts/scan_shift_sim.sh $(SIGNED)/6_final.v build/scan

# The bench's presetn test on the signed-off routed netlist, without delays
presetn-netlist:
	THREADS=$(THREADS) tests/presetn/run_presetn_netlist.sh $(SIGNED)/6_final.v build/presetn_netlist

# How far ahead of a pclk edge presetn must fall for the edge to see it at the
# commit's loads, and how soon the APB outputs clear, at each corner against
# sign-off's extraction; a figure beyond the interface's (Judith-BSF
# interface, APB port in reset) fails. The bad input, a slow-corner window
# 0.5 ns shorter than the interface states, must fail.
WINDOW_LIMITS_slow := 4.8
WINDOW_LIMITS_fast := 1.9
WINDOW_CLEAR_slow := apb_pready 2.6 apb_pslverr 3.2 irq 3.2 apb_prdata* 4.8
presetn-window:
	status=0; \
	for corner in slow fast; do \
		lead=$(WINDOW_LIMITS_slow); clear="$(WINDOW_CLEAR_slow)"; \
		if [ $$corner = fast ]; then lead=$(WINDOW_LIMITS_fast); clear=""; fi; \
		WINDOW_ODB=$(SIGNED)/6_final.odb WINDOW_SPEF=$$(ls $(PARASITICS)/$${corner}_*.spef) WINDOW_CORNER=$$corner \
		WINDOW_WORK=build/presetn_window WINDOW_LEAD_MAX=$$lead WINDOW_CLEAR_MAX="$$clear" \
			openroad -threads $(THREADS) -exit -no_init scripts/presetn_window.tcl 2>&1 \
			| tee build/presetn_window_$$corner.log | grep '^presetn window' || status=1; \
		grep -q "^presetn window: $$corner: PASS" build/presetn_window_$$corner.log || status=1; \
	done; \
	exit $$status
presetn-window-negative:
	! WINDOW_ODB=$(SIGNED)/6_final.odb WINDOW_SPEF=$$(ls $(PARASITICS)/slow_*.spef) WINDOW_CORNER=slow \
		WINDOW_WORK=build/negative/presetn_window WINDOW_LEAD_MAX=$$(echo "$(WINDOW_LIMITS_slow) - 0.5" | bc) \
		openroad -threads $(THREADS) -exit -no_init scripts/presetn_window.tcl

# Power by group and unit on sign-off's workload activity, and idle power
# (enabled with no stripe, and held in reset) from short netlist runs, both at
# the typical corner; bank duty is release 2.0's, from its own RTL (run r21)
POWER_ODB ?= $(SIGNED)/6_final.odb
POWER_SIGNOFF ?= build/signoff/judith_bsf
power-groups:
	POWER_ODB=$(POWER_ODB) POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=build/power/signoff \
		openroad -no_splash -no_init -threads 4 -exit scripts/power_groups.tcl
power-idle:
	tests/power/run_idle_power.sh $(POWER_ODB) $(POWER_SIGNOFF) build/power/idle
bank-duty:
	THREADS=$(THREADS) tests/power/run_bank_duty.sh build/power/bank_duty

# Hold buffers by mode and corner: the tree stage's sessions and the ECO's
HOLD_COUNT_RUN ?= build/flow
hold-count:
	HOLD_COUNT_RUN=$(HOLD_COUNT_RUN) openroad -exit -no_init -threads 1 scripts/hold_buffer_count.tcl

# Hold endpoints under HOLD_CLASS_SLACK by pair of clock branches, on one ECO
# database (HOLD_CLASS_DB, default the final one) at the fast corner against
# its sign-off extraction, in each mode
HOLD_CLASS_DB ?= 6_final
HOLD_CLASS_SLACK ?= 0.05
hold-classes:
	for mode in func shift; do \
		HOLD_CLASS_ODB=$(ECO)/$(HOLD_CLASS_DB).odb HOLD_CLASS_MODE=$$mode HOLD_CLASS_CORNER=fast \
		HOLD_CLASS_SLACK=$(HOLD_CLASS_SLACK) \
		HOLD_CLASS_SPEF=$$(ls build/signoff/$(if $(filter 6_final,$(HOLD_CLASS_DB)),judith_bsf,$(HOLD_CLASS_DB))/parasitics/fast_*.spef) \
		openroad -exit -no_init -threads 1 scripts/hold_classes.tcl | sed -n '/^hold_classes/,$$p' || exit 1; \
	done

# Divided clocks against clk_f at the register clock pins of the routed
# netlist, with SDF delays of each corner; both corners run before a miss fails
clock-alignment-routed:
	status=0; \
	tests/clock_alignment/run_routed_clock_alignment.sh --corner slow $(SIGNED)/6_final.v $(SIGNED)/6_final.odb \
		"$(wildcard $(PARASITICS)/slow_*.spef)" build/clock_alignment_routed || status=1; \
	tests/clock_alignment/run_routed_clock_alignment.sh --corner fast $(SIGNED)/6_final.v $(SIGNED)/6_final.odb \
		"$(wildcard $(PARASITICS)/fast_*.spef)" build/clock_alignment_routed || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
