# Heron-CEC build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/heron_cec.toml
NUM_CORES ?= 8

.DEFAULT_GOAL := help

include tb/bench.mk
include flow/Makefile

.PHONY: help model cases check-cases signoff-ci signoff-early ci signoff

help:
	@echo "make ci            CI: model, vectors, sign-off of lock, design, bench and mutants, flow to placement"
	@echo "make bench         the testbench runs in Verilator with overwrite SRAM models"
	@echo "make place         synthesis, floorplan, scan and placement"
	@echo "make signoff       every result from a clean checkout, then the sign-off command"

# Model self-checks
model:
	$(PYTHON) model/heron_model.py --self-test
	$(PYTHON) model/heron_model.py --check-widths
	@if $(PYTHON) model/heron_model.py --check-widths --inject > build/model_inject.log 2>&1; then \
		echo "model: the width check passed an injected widening"; exit 1; \
	else \
		echo "model: the width check fails on an injected widening, as it must"; \
	fi

# Bench vectors
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

# Sign-off groups that need only the sources
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants

ci: model check-cases bench-or signoff-ci check check-selftest check-clock-tree-selftest

# Clock insertion and skew over every register and macro clock pin, at SS and FF
CLOCK_TREE_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_TREE_SPEF ?=

.PHONY: check-clock-tree check-clock-tree-selftest

check-clock-tree:
	@for corner in SS FF; do \
		echo "clock tree: checking $(CLOCK_TREE_ODB) at $$corner"; \
		HERON_CORNER=$$corner HERON_ODB=$(CLOCK_TREE_ODB) HERON_SPEF=$(CLOCK_TREE_SPEF) \
			HERON_SDC=flow/constraints/heron_cec_func.sdc \
			$(OPENROAD) -exit flow/scripts/check_clock_tree.tcl 2>&1 | grep -E "^(clock tree|FIGURE|FAIL|PASS)" \
			| tee build/clock_tree_$$corner.log; \
		grep -q "^PASS clock tree" build/clock_tree_$$corner.log || exit 1; \
	done

# A placement without a tree must fail the check
check-clock-tree-selftest:
	@echo "clock tree: checking the untreed placement, which must fail"
	@HERON_CORNER=SS HERON_ODB=$(RESULTS)/3_place.odb HERON_SDC=flow/constraints/heron_cec_func.sdc \
		$(OPENROAD) -exit flow/scripts/check_clock_tree.tcl 2>&1 | grep -E "^(FAIL|PASS)" > build/clock_tree_selftest.log; \
	if grep -q "^PASS" build/clock_tree_selftest.log || ! grep -q "^FAIL insertion" build/clock_tree_selftest.log; then \
		echo "clock tree: the untreed placement did not fail on insertion"; exit 1; \
	fi; \
	echo "clock tree: the untreed placement fails, as it must"

# Layout picture for the README, cut down to a small palette image
runs/heron_cec_placed.png: image
	convert $(WORK)/heron_cec_placed.png -resize 600x -colors 32 $@

# Every result from the committed files, then the sign-off command and the project's own checks
.PHONY: signoff
signoff: final
	$(MAKE) check-clock-tree CLOCK_TREE_ODB=$(RESULTS)/6_final.odb
	$(MAKE) check-central-network CENTRAL_ODB=$(RESULTS)/6_final.odb
	signoff run $(CONFIG)

# Central network: no exception names it, zero overflow on M2 to M7, positive setup slack at SS
CENTRAL_ODB ?= $(RESULTS)/5_1_grt.odb
CENTRAL_GRT_LOG ?= $(LOGS)/5_1_grt.log
CENTRAL_SDCS := flow/constraints/heron_cec_func.sdc flow/constraints/heron_cec_shift.sdc

.PHONY: check-central-network check-central-network-selftest

check-central-network:
	@HERON_ODB=$(CENTRAL_ODB) HERON_GRT_LOG=$(CENTRAL_GRT_LOG) HERON_SDCS="$(CENTRAL_SDCS)" \
		$(OPENROAD) -exit flow/scripts/check_central_network.tcl 2>&1 | grep -E "^(central|FIGURE|FAIL|PASS)" \
		| tee build/central_network.log
	@grep -q "^PASS central network" build/central_network.log

# An SDC with a false path through the tap network must fail the check
check-central-network-selftest:
	@cp flow/constraints/heron_cec_func.sdc build/central_bad.sdc
	@echo 'set_false_path -through [get_pins u_tap_network.*]' >> build/central_bad.sdc
	@HERON_ODB=$(CENTRAL_ODB) HERON_GRT_LOG=$(CENTRAL_GRT_LOG) HERON_SDCS="build/central_bad.sdc" \
		$(OPENROAD) -exit flow/scripts/check_central_network.tcl 2>&1 | grep -E "^(FAIL|PASS)" \
		> build/central_selftest.log; \
	if grep -q "^PASS central network" build/central_selftest.log || ! grep -q "^FAIL exception" build/central_selftest.log; then \
		echo "central network: the damaged SDC was not caught"; exit 1; \
	fi; \
	grep "^FAIL exception" build/central_selftest.log; \
	echo "central network: the damaged SDC fails, as it must"
