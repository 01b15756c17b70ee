# Heron-CEC layout flow

HERON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW := $(HERON_ROOT)/flow
WORK ?= $(HERON_ROOT)/build/flow
NUM_CORES ?= 8
CELL_AREA ?= 8300
RTL ?= $(addprefix $(HERON_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HERON_ROOT)/design.json'))['files']))"))

RESULTS := $(WORK)/results/asap7/heron_cec/base
STAMPS := $(WORK)/stamps
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' 'HERON_RTL=$(RTL)' HERON_FLOORPLAN=$(WORK)/floorplan
OPENROAD = openroad -no_init -threads $(NUM_CORES)

# Stage keys from the content of each stage's inputs. Later stages call the flow's do- steps, so that the
# flow's own date checks never rerun an earlier stage.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_SETTINGS := <(grep -E '^export (DESIGN|PLATFORM|VERILOG|SYNTH|ADDITIONAL|CORNER|ASAP7|ADDER|ABC)' $(FLOW)/config.mk)
SYNTH_KEY := $(call hash,$(RTL) $(SYNTH_SETTINGS) $(FLOW)/constraints/heron_cec_func.sdc)
FLOORPLAN_KEY := $(call hash,<(echo $(SYNTH_KEY) $(CELL_AREA)) $(FLOW)/config.mk $(FLOW)/scripts/floorplan.py \
	$(FLOW)/scripts/heron_floorplan.tcl $(FLOW)/scripts/pdn.tcl $(FLOW)/scripts/scan_replace.tcl)
PLACE_KEY := $(call hash,<(echo $(FLOORPLAN_KEY)) $(FLOW)/scripts/scan_stitch.tcl $(FLOW)/scripts/supply_connect.tcl)

.PHONY: synth floorplan global_place place report check check-selftest keys

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
global_place: $(STAMPS)/global_place-$(PLACE_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)

keys:
	@echo "synth $(SYNTH_KEY) floorplan $(FLOORPLAN_KEY) place $(PLACE_KEY)"

$(STAMPS)/synth-$(SYNTH_KEY):
	@echo "flow: synthesis, key $(SYNTH_KEY)"
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	@echo "flow: floorplan, key $(FLOORPLAN_KEY)"
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/*place-*
	python3 $(FLOW)/scripts/floorplan.py --cell-area $(CELL_AREA) --out $(WORK)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place-$(PLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	@echo "flow: global placement, key $(PLACE_KEY)"
	rm -f $(STAMPS)/*place-* $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/global_place-$(PLACE_KEY)
	@echo "flow: detailed placement, key $(PLACE_KEY)"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Timing, cells by unit and area of the placed stages
report: place
	@for stage in 3_3_place_gp 3_place; do \
		echo "report: $$stage"; \
		HERON_ODB=$(RESULTS)/$$stage.odb HERON_FLOW=$(FLOW) $(OPENROAD) -exit $(FLOW)/scripts/report_stage.tcl \
			> $(WORK)/$$stage.report 2>&1 || { tail -20 $(WORK)/$$stage.report; exit 1; }; \
		grep -E "^(report|wns|tns|worst slack|Design area)" $(WORK)/$$stage.report; \
	done

# Placed-design checks for CI
check: global_place
	@echo "check: floorplan and scan targets"
	$(OPENROAD) -python -exit $(FLOW)/scripts/check_floorplan.py \
		--odb $(RESULTS)/3_3_place_gp.odb --floorplan $(WORK)/floorplan/floorplan.json --config $(FLOW)/config.mk
	@for mode in func shift; do \
		echo "check: constraints in mode $$mode"; \
		HERON_ODB=$(RESULTS)/3_3_place_gp.odb HERON_MODE=$$mode HERON_SDC=$(FLOW)/constraints/heron_cec_$$mode.sdc \
			$(OPENROAD) -exit $(FLOW)/scripts/check_constraints.tcl || exit 1; \
	done
	@echo "check: sign-off early run"
	cd $(HERON_ROOT) && signoff run signoff/heron_cec.toml --early $(RESULTS)/3_3_place_gp.odb

# Each check must fail on a damaged copy of the placed design, and for the damage done
SELFTEST_CASES := rotate_macro:macro.orientation move_pin:pins.s_axis break_chain:scan.c cut_supply:supply.pins

check-selftest: global_place
	@echo "selftest: damaging copies of the placed design"
	mkdir -p $(WORK)/selftest
	rm -f $(WORK)/selftest/*
	@for case in $(SELFTEST_CASES); do \
		kind=$${case%%:*}; expected=$${case#*:}; \
		$(OPENROAD) -python -exit $(FLOW)/scripts/damage.py $(RESULTS)/3_3_place_gp.odb $(WORK)/selftest $$kind \
			> $(WORK)/selftest/$$kind.damage.log 2>&1 || { cat $(WORK)/selftest/$$kind.damage.log; exit 1; }; \
		grep "^damage:" $(WORK)/selftest/$$kind.damage.log; \
		if $(OPENROAD) -python -exit $(FLOW)/scripts/check_floorplan.py --odb $(WORK)/selftest/$$kind.odb \
			--floorplan $(WORK)/floorplan/floorplan.json --config $(FLOW)/config.mk > $(WORK)/selftest/$$kind.log 2>&1; then \
			echo "selftest: $$kind passed the floorplan check, which it must not"; exit 1; \
		fi; \
		grep -E "^FAIL $$expected" $(WORK)/selftest/$$kind.log | head -2 || { \
			echo "selftest: $$kind failed, but not on $$expected"; exit 1; }; \
	done
	@echo "selftest: an SDC with a name that matches nothing"
	sed 's/get_ports scan_en\]/get_ports scan_enable]/' $(FLOW)/constraints/heron_cec_shift.sdc > $(WORK)/selftest/bad_shift.sdc
	@if HERON_ODB=$(RESULTS)/3_3_place_gp.odb HERON_MODE=shift HERON_SDC=$(WORK)/selftest/bad_shift.sdc \
		$(OPENROAD) -exit $(FLOW)/scripts/check_constraints.tcl > $(WORK)/selftest/sdc.log 2>&1; then \
		echo "selftest: the damaged SDC passed, which it must not"; exit 1; \
	fi
	@grep -E "^FAIL shift names" $(WORK)/selftest/sdc.log || { echo "selftest: the damaged SDC failed elsewhere"; exit 1; }
	@echo "selftest: every damaged input failed where it should"
