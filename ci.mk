# Continuous integration

SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
LAYOUT_CHECKS ?= placement,macros,grid,routing

.PHONY: ci ci-parts ci-function ci-function-bank ci-function-top ci-function-fde4 ci-units ci-banks ci-eco ci-flow \
  ci-stages ci-early ci-layout ci-floorplan ci-checks flat-timing signoff signoff-build signoff-a signoff-b signoff-b1 \
  signoff-fde4 signoff-checks

# Run the independent parts side by side
# The two sign-off runs of the bench, mutants and coverage take four threads each and most of the time, so they run
# beside the unit benches, the benches of stepping B and the layout flow, whose checks follow it. Each part writes
# its own folders, and each part's output is printed when it ends.
CI_JOBS ?= 6

# The derivative's sources and design description are made first, since several parts read them.
ci:
	$(MAKE) fde4-design
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-parts
	@echo "CI PASS"

ci-parts: ci-function ci-units ci-banks ci-eco ci-flow ci-stages ci-early ci-layout ci-floorplan ci-checks

# Bench, design, mutants and coverage of each level
ci-function: ci-function-bank ci-function-top ci-function-fde4

ci-function-bank:
	signoff run signoff/fde_bank.toml --only $(FUNCTION_CHECKS) -j 4 --out $(SIGNOFF_OUT)/ci-function-fde_bank

ci-function-top:
	signoff run signoff/fde.toml --only $(FUNCTION_CHECKS) -j 4 --out $(SIGNOFF_OUT)/ci-function-fde

ci-function-fde4:
	signoff run signoff/fde4.toml --only $(FUNCTION_CHECKS) -j 4 --out $(SIGNOFF_OUT)/ci-function-fde4

# The project's own runs of the testbench, with the tag count, and the unit benches of the bank, the front end, the
# back end and the control units
ci-units:
	tests/run_bench.sh
	tests/bank/run.sh
	tests/front_end/run.sh verilator
	tests/back_end/run.sh verilator 1
	tests/top_smoke/run.sh

# The bench at 4 and 8 banks, and the derivative's bench
ci-banks:
	tests/run_banks.sh
	$(MAKE) fde4-bench

# The ECO patch's proofs and the metal-only wiring trim on their bad inputs, and testbench runs of the revisions of
# steppings B and B1
ci-eco:
	$(MAKE) eco-reuse-fault eco-wiring-fault eco-bench

# Layout of every level at full size through detailed routing, the two tops side by side once the bank's views exist
ci-flow:
	$(MAKE) -j 2 bank-final bank-views top-final fde4-final

# Slack and router violations of each routed level, the bank's input arrivals in the top against its minimums, the
# bank's clock report, and the bad inputs of the budget check, the clock report and the abstract step's keep-out stop
ci-stages: ci-flow
	python3 scripts/check_stages.py fde_bank
	python3 scripts/check_stages.py fde
	python3 scripts/check_stages.py fde4
	$(MAKE) bank-budgets bank-budgets-fault fde4-budgets bank-clocks bank-clocks-fault views-check-fault-keepout

# Constraints and taps of each placed level
ci-early: ci-flow
	signoff run signoff/fde_bank.toml --early $(BANK)/place.def --out $(SIGNOFF_OUT)/ci-early-fde_bank
	signoff run signoff/fde.toml --early $(TOP)/place.def --out $(SIGNOFF_OUT)/ci-early-fde
	signoff run signoff/fde4.toml --early $(TOP4)/place.def --out $(SIGNOFF_OUT)/ci-early-fde4

# Legal placement, macros, supplies and routing of each routed level
ci-layout: ci-flow
	signoff run signoff/fde_bank.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci-layout-fde_bank
	signoff run signoff/fde.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci-layout-fde
	signoff run signoff/fde4.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci-layout-fde4

# Floorplan and scan targets of each placed level, and the check's own bad inputs
ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --level fde_bank --def $(BANK)/place.def --setup flow/fde_bank/setup.tcl
	python3 scripts/check_floorplan.py --level fde --def $(TOP)/place.def --floorplan-def $(TOP)/floorplan.def \
	  --setup flow/fde/setup.tcl --lef $(BANK)/fde_bank.lef --bank-lib $(BANK)/fde_bank_SS.lib
	tests/floorplan_check/run.sh
	$(MAKE) fde4-floorplan-check fde4-floorplan-check-tests

# Equivalence of the last netlists, scan shift through every chain, the four-state run, and the spares of each
# routed level with the spare check's own bad inputs
ci-checks: ci-flow
	$(MAKE) equivalence scan-sim four-state spares-check-bank spares-check-top spares-check-fault
	$(MAKE) fde4-equivalence fde4-scan-sim fde4-four-state fde4-spares-check

# Flat timing of the routed levels, each bank instance with its own parasitics, in both modes at both corners
FLAT_RUNS := func/SS func/FF shift/SS shift/FF

flat-timing:
	@for run in $(FLAT_RUNS); do \
	  log=build/flat_timing_$${run%/*}_$${run#*/}.log; \
	  MODE=$${run%/*} CORNER=$${run#*/} $(call lay_out,scripts/flat_timing.tcl) > $$log 2>&1; \
	  grep -h "^flat timing" $$log || { tail -5 $$log; exit 1; }; \
	  grep -q "^flat timing: PASS" $$log || exit 1; \
	done

# Every level, the revisions and the derivative from their sources to GDS, the sign-off command on each, and the
# project's own checks and views of the revisions and the derivative's own checks
# Each target below also runs on its own, so they can run one after another from one checkout. A release gives
# SIGNOFF_FLAGS=--release, under which nothing may stay open.
SIGNOFF_FLAGS ?=
signoff: signoff-build signoff-a signoff-b signoff-b1 signoff-fde4 signoff-checks

signoff-build:
	$(MAKE) bank top eco-layout fde4 fde4-design

signoff-a: signoff-build
	signoff run signoff/fde_bank.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fde_bank
	signoff run signoff/fde.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fde

signoff-b: signoff-a
	signoff run signoff/fde_eco1.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fde_eco1
	signoff run signoff/fde_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fde_eco2

signoff-b1: signoff-b
	signoff run signoff/fde_eco3.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fde_eco3

# The derivative's sign-off run and its own checks, with the bank as signed off above
signoff-fde4: signoff-a
	signoff run signoff/fde4.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fde4
	$(MAKE) fde4-checks fde4-floorplan-check fde4-floorplan-check-tests fde4-budgets fde4-bench

signoff-checks: signoff-build
	$(MAKE) flat-timing scan-sim four-state equivalence ci-floorplan bank-clocks bank-clocks-fault top-clocks vt-share \
	  eco-checks spares-check spares-check-fault
	$(MAKE) bank-budgets-revisions bank-budgets-fault
	$(MAKE) views views-check views-check-fault
	$(MAKE) views views-check views-check-fault REVISION=B VIEWS_TOP_DIR=$(BUILD)/eco2
	$(MAKE) views views-check REVISION=B1 VIEWS_TOP_DIR=$(BUILD)/eco3
