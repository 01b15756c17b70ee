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
	@echo "make ci            CI: model, vectors, sign-off of lock, design, bench and mutants, flow to global placement"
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

ci: model check-cases bench-or signoff-ci check check-selftest
