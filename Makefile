# Heron-CEC build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/heron_cec.toml
NUM_CORES ?= 8

.DEFAULT_GOAL := help

include tb/bench.mk
include tb/four_state.mk
include flow/Makefile
include eco/full_scale/eco.mk
include eco/store_reset/eco.mk

.PHONY: help model cases check-cases signoff-ci signoff-ci-eco signoff-ci-eco2 signoff-early ci signoff

help:
	@echo "make ci            CI: model, vectors, sign-off of lock, design, bench, mutants and coverage, flow to"
	@echo "                   placement with its checks, scan and four-state simulations"
	@echo "make bench         the testbench runs in Verilator with overwrite SRAM models"
	@echo "make place         synthesis, floorplan, scan and placement"
	@echo "make final         the flow to the final database and GDS"
	@echo "make views         GDS, LEF, netlists, SPEF, SDC and Liberty views of the final database"
	@echo "make check-views   the views against the final database and the files that sign-off reads"
	@echo "make views-commit  copy the LEF and Liberty views into views/ for a commit"
	@echo "make signoff       every result from a clean checkout, the views, the final checks and the sign-off command"
	@echo "make eco2-final    release 1.2's final database, the store reset ECO on release 1.1's"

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

# Sign-off groups that need only the sources, in a folder of their own, since CI runs them beside the flow
signoff-ci:
	signoff run $(CONFIG) -j $(NUM_CORES) --out build/signoff/ci --only lock,design,bench,mutants,coverage

# Release 1.1's bench on its patched RTL, which make signoff runs in full
signoff-ci-eco: eco-design
	signoff run signoff/heron_cec_eco.toml -j $(NUM_CORES) --out build/signoff/ci_eco --only lock,design,bench

# Release 1.2's bench on its patched RTL
signoff-ci-eco2: eco2-design
	signoff run $(ECO2_CONFIG) -j $(NUM_CORES) --out build/signoff/ci_eco2 --only lock,design,bench

ci: model check-cases bench-or signoff-ci signoff-ci-eco2 eco2-store-cuts eco2-store-cuts-selftest check check-selftest \
	check-clock-tree-selftest scan-sim four-state four-state-selftest

# Clock insertion and skew over every register and macro clock pin, at SS and FF
CLOCK_TREE_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_TREE_SPEF ?=

.PHONY: check-clock-tree check-clock-tree-selftest

check-clock-tree:
	@failed=""; \
	for corner in SS FF; do \
		echo "clock tree: checking $(CLOCK_TREE_ODB) at $$corner"; \
		HERON_CORNER=$$corner HERON_ODB=$(CLOCK_TREE_ODB) HERON_SPEF=$(CLOCK_TREE_SPEF) \
			HERON_SDC=flow/constraints/heron_cec_func.sdc \
			$(OPENROAD) -exit flow/scripts/check_clock_tree.tcl 2>&1 | grep -E "^(clock tree|FIGURE|FAIL|PASS)" \
			| tee build/clock_tree_$$corner.log; \
		grep -q "^PASS clock tree" build/clock_tree_$$corner.log || failed="$$failed $$corner"; \
	done; \
	[ -z "$$failed" ] || { echo "clock tree: FAILED at$$failed"; exit 1; }

# A placement without a tree must fail the check
check-clock-tree-selftest: place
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

runs/heron_cec_routed.png: routed-image
	convert $(WORK)/heron_cec_routed.png -resize 600x -colors 32 $@

# Hand-off views of release 1.2's final database, the store reset ECO on release 1.1's (eco/store_reset/eco.mk).
# Each Liberty corner is written in a session of its own, since with several corners loaded the fast view takes the
# slow clock-to-output.
VIEWS := build/views
VIEW_CORNERS := SS TT FF
FINAL_ODB := $(STORE_RESET_ODB)

# The views are written again only when the database or their own scripts and constraints change
VIEWS_KEY := $(call hash,<(echo $(ECO2_FINAL_KEY)) flow/scripts/write_views.tcl flow/scripts/stamp_views.py \
	flow/constraints/heron_cec_func.sdc flow/constraints/heron_cec_shift.sdc)

.PHONY: views
views: $(VIEWS)/views-$(VIEWS_KEY)

$(VIEWS)/views-$(VIEWS_KEY): $(ECO2_STEPS)/final-$(ECO2_FINAL_KEY)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(STORE_RESET_RESULTS)/6_final.gds $(VIEWS)/heron_cec.gds
	@for view in netlist lef spef; do \
		HERON_VIEW=$$view HERON_VIEWS=$(VIEWS) HERON_ODB=$(FINAL_ODB) \
			$(OPENROAD) -exit flow/scripts/write_views.tcl > $(VIEWS)/$$view.log 2>&1 \
			|| { tail -20 $(VIEWS)/$$view.log; exit 1; }; \
		grep "^views:" $(VIEWS)/$$view.log; \
	done
	@for mode in func shift; do \
		HERON_VIEW=sdc HERON_MODE=$$mode HERON_VIEWS=$(VIEWS) HERON_ODB=$(FINAL_ODB) \
			$(OPENROAD) -exit flow/scripts/write_views.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
		grep "^views:" $(VIEWS)/sdc_$$mode.log; \
	done
	grep -v "set_driving_cell" flow/constraints/heron_cec_func.sdc > $(VIEWS)/model.sdc
	@for corner in $(VIEW_CORNERS); do \
		HERON_VIEW=liberty HERON_CORNER=$$corner HERON_VIEW_SDC=$(VIEWS)/model.sdc HERON_VIEWS=$(VIEWS) \
			HERON_ODB=$(FINAL_ODB) $(OPENROAD) -exit flow/scripts/write_views.tcl > $(VIEWS)/liberty_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/liberty_$$corner.log; exit 1; }; \
		grep "^views:" $(VIEWS)/liberty_$$corner.log; \
	done
	$(PYTHON) flow/scripts/stamp_views.py --views $(VIEWS) --built "$(VIEWS_BUILT)"
	@for file in heron_cec.gds heron_cec.lef heron_cec.v heron_cec_full.v heron_cec.spef heron_cec_func.sdc \
		heron_cec_shift.sdc $(foreach corner,$(VIEW_CORNERS),heron_cec_$(corner).lib); do \
		test -s $(VIEWS)/$$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS)"
	touch $@

# The LEF and Liberty views name the build that made them. Sign-off compares the committed LEF with the built one
# word by word, header included, so the header names the first 20 characters of the sha1 of the database that the
# views were written from, which changes only when the layout does. It named the last commit under rtl/ and flow/
# before (a change to a script that no stage reads changed every rebuilt header), and then the stage keys (a fix to
# a stage script that left its database byte-equal changed them too).
VIEWS_BUILT = make views on release 1.2's final database, sha1 $$(sha1sum $(FINAL_ODB) | cut -c1-20)

# Commit-ready copies of the LEF and Liberty views, header included
.PHONY: views-commit

views-commit:
	@for file in heron_cec.lef $(foreach corner,$(VIEW_CORNERS),heron_cec_$(corner).lib); do \
		grep -q "Generator: make views" $(VIEWS)/$$file || { echo "views: $(VIEWS)/$$file has no header"; exit 1; }; \
		cp $(VIEWS)/$$file views/$$file; \
		echo "views: views/$$file from $(VIEWS)/$$file"; \
	done

# Proof that the views agree with the final database and with the files that sign-off reads. STA of each
# corner is kept in $(VIEWS_CHECK) and done again only when the database, the SPEF or the model SDC changes.
VIEWS_CHECK := $(VIEWS)/check
VIEWS_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/timing_$(corner).json)
VIEWS_SIGNOFF_REPORT ?=
VIEWS_CHECK_ARGS = --views $(1) --timing $(VIEWS_CHECK) --config $(ECO2_CONFIG) \
	$(if $(VIEWS_SIGNOFF_REPORT),--signoff-report $(VIEWS_SIGNOFF_REPORT))
VIEWS_SELFTEST := build/views_selftest
VIEWS_SELFTEST_CASES := move_pin:lef.pin.shape drop_pin:lef.pins scale_arc:liberty.SS.setup slow_fast:liberty.FF.setup \
	cut_cell:liberty.TT:.no drop_lib:files driving_cell:model.sdc other_gds:gds full_netlist:netlist

.PHONY: check-views check-views-selftest

$(VIEWS_CHECK)/timing_%.json: $(FINAL_ODB) $(VIEWS)/heron_cec.spef $(VIEWS)/model.sdc flow/scripts/view_timing.tcl
	@mkdir -p $(VIEWS_CHECK)
	@echo "views: STA of $(FINAL_ODB) at $*"
	@HERON_CORNER=$* HERON_ODB=$(FINAL_ODB) HERON_SPEF=$(VIEWS)/heron_cec.spef HERON_VIEW_SDC=$(VIEWS)/model.sdc \
		HERON_TIMING=$@.part $(OPENROAD) -exit flow/scripts/view_timing.tcl > $(VIEWS_CHECK)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_CHECK)/timing_$*.log; exit 1; }
	@grep "^timing:" $(VIEWS_CHECK)/timing_$*.log
	@mv $@.part $@

check-views: $(VIEWS_TIMING)
	$(OPENROAD) -python -exit flow/scripts/check_views.py $(call VIEWS_CHECK_ARGS,$(VIEWS)) 2>&1 \
		| grep -E "^(views|PASS|FAIL)" | tee build/check_views.log
	@grep -q "^PASS views" build/check_views.log

# Each damaged copy must fail the check, and for the damage done
check-views-selftest: $(VIEWS_TIMING)
	@rm -rf $(VIEWS_SELFTEST)
	@for case in $(VIEWS_SELFTEST_CASES); do \
		kind=$${case%%:*}; expected=$${case#*:}; \
		$(PYTHON) flow/scripts/damage_views.py $$kind $(VIEWS) $(VIEWS_SELFTEST)/$$kind || exit 1; \
		if $(OPENROAD) -python -exit flow/scripts/check_views.py $(call VIEWS_CHECK_ARGS,$(VIEWS_SELFTEST)/$$kind) \
			> $(VIEWS_SELFTEST)/$$kind.log 2>&1; then \
			echo "views selftest: $$kind passed the check, which it must not"; exit 1; \
		fi; \
		grep -E "^FAIL $$expected" $(VIEWS_SELFTEST)/$$kind.log | head -2 || { \
			echo "views selftest: $$kind failed, but not on $$expected"; exit 1; }; \
	done
	@echo "views selftest: every damaged copy failed where it should"

# Pin table of the integration guide, from the final database
.PHONY: pin-table leakage

pin-table:
	$(OPENROAD) -python -exit flow/scripts/pin_table.py --odb $(FINAL_ODB) --out doc/integration_pins.rst \
		--built "release 1.2's final database, sha1 $$(sha1sum $(FINAL_ODB) | cut -c1-20)"

# Leakage at SS, which sign-off does not record, and at TT beside sign-off's figure
leakage:
	@for corner in SS TT; do \
		HERON_CORNER=$$corner HERON_ODB=$(FINAL_ODB) HERON_SPEF=$(VIEWS)/heron_cec.spef \
			HERON_SDC=flow/constraints/heron_cec_func.sdc $(OPENROAD) -exit flow/scripts/report_leakage.tcl \
			> build/leakage_$$corner.log 2>&1 || { tail -20 build/leakage_$$corner.log; exit 1; }; \
		echo "leakage: $$corner"; grep -E "^(Group|Macro|Total)" build/leakage_$$corner.log; \
	done

# Worst hold slack of the port paths by group at each corner, under sign-off's constraints (the port hold margin at
# 0) and the views' SPEF, on release 1.2's final database
.PHONY: port-hold

port-hold:
	@for corner in $(VIEW_CORNERS); do \
		HERON_CORNER=$$corner HERON_ODB=$(FINAL_ODB) HERON_SPEF=$(VIEWS)/heron_cec.spef \
			HERON_SDC=flow/constraints/heron_cec_func.sdc $(OPENROAD) -exit flow/scripts/port_hold.tcl \
			> build/port_hold_$$corner.log 2>&1 || { tail -20 build/port_hold_$$corner.log; exit 1; }; \
		grep "^port hold:" build/port_hold_$$corner.log; \
	done

# The project's own checks on the final database, each run to its end so that every miss shows
FINAL_CHECKS := check-final-floorplan check-final-clock-tree check-final-central-network check-final-scan \
	check-final-four-state check-final-four-state-netlist check-final-start-bench check-final-bench-1-1 check-views \
	check-spine eco2-store-cuts
FINAL_SELFTESTS := check-selftest check-clock-tree-selftest check-central-network-selftest four-state-selftest \
	check-final-four-state-netlist-selftest check-views-selftest check-spine-selftest eco2-extracted-selftest \
	eco2-store-cuts-selftest check-final-bench-1-1-selftest

.PHONY: signoff final-checks check-final-floorplan check-final-clock-tree check-final-central-network check-final-scan \
	check-final-four-state check-final-four-state-netlist check-final-four-state-netlist-selftest check-final-start-bench \
	check-final-bench-1-1 check-final-bench-1-1-selftest

check-final-floorplan: eco2-final
	$(OPENROAD) -python -exit $(FLOW)/scripts/check_floorplan.py \
		--odb $(FINAL_ODB) --floorplan $(WORK)/floorplan/floorplan.json --config $(FLOW)/config.mk

check-final-clock-tree: views
	$(MAKE) check-clock-tree CLOCK_TREE_ODB=$(FINAL_ODB) CLOCK_TREE_SPEF=$(VIEWS)/heron_cec.spef

check-final-central-network: views
	$(MAKE) check-central-network CENTRAL_ODB=$(FINAL_ODB) CENTRAL_SPEF=$(VIEWS)/heron_cec.spef

# The chains' lengths after release 1.1's splices, from its placement log; release 1.2 adds no flop
check-final-scan: eco2-final
	$(MAKE) scan-sim-selftest SCAN_ODB=$(FINAL_ODB) 'scan_lengths=$(ECO_SCAN_LENGTHS)'

# Release 1.0.2's bench on release 1.2's netlist, whose ID and 0x034 are its only expected differences
check-final-start-bench: views
	$(MAKE) --no-print-directory -f eco/full_scale/start_bench.mk start-bench START_BENCH_NETLIST=$(VIEWS)/heron_cec.v \
		START_BENCH_OUT=build/start_bench START_BENCH_EXPECT=eco/store_reset/start_bench_expected.txt \
		START_BENCH_JUDGE=eco/store_reset/start_bench_judge.py

# Release 1.1's bench on release 1.2's netlist, run in 1.1's source copy (its design.json, vectors and SRAM models),
# whose ID is its only expected difference
check-final-bench-1-1: views eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath eco/full_scale/start_bench.mk) start-bench \
		START_BENCH_NETLIST=$(abspath $(VIEWS)/heron_cec.v) START_BENCH_OUT=$(abspath build/bench_1_1) \
		START_BENCH_EXPECT=$(abspath eco/store_reset/bench_1_1_expected.txt) \
		START_BENCH_JUDGE=$(abspath eco/store_reset/start_bench_judge.py)

# The runs of check-final-bench-1-1, judged in place against a copy of the rules without the register test's second
# ID read, must fail
check-final-bench-1-1-selftest:
	@test -s build/bench_1_1/verdict.txt || { echo "bench 1.1 selftest: no runs in build/bench_1_1"; exit 1; }
	@grep -v "ID at the end" eco/store_reset/bench_1_1_expected.txt > build/bench_1_1/selftest_expected.txt
	@if $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath eco/full_scale/start_bench.mk) start-bench-judge \
		START_BENCH_OUT=$(abspath build/bench_1_1) START_BENCH_EXPECT=$(abspath build/bench_1_1/selftest_expected.txt) \
		START_BENCH_JUDGE=$(abspath eco/store_reset/start_bench_judge.py) > build/bench_1_1/selftest.log 2>&1; then \
		echo "bench 1.1 selftest: the runs passed rules that leave out a difference"; exit 1; \
	fi; \
	grep -q "ID at the end" build/bench_1_1/selftest.log \
		|| { echo "bench 1.1 selftest: the judge failed, but not on the unexpected ID line"; exit 1; }; \
	echo "bench 1.1 selftest: the runs fail against rules without the register test's second ID read, as they must"

# The four-state run on release 1.2's RTL, with its bench reading the new ID
check-final-four-state: eco2-sources
	$(MAKE) four-state 'BENCH_RTL=$(ECO2_RTL)' FOUR_STATE_TB=$(ECO2_SRC)/tb/heron_four_state_tb.sv FOUR_STATE_BUILD=build/four_state_1_2

# The four-state run on release 1.2's gate netlist, with the ports that are unknown there by design listed
FOUR_STATE_NETLIST_ARGS = FSN_NETLIST=$(VIEWS)/heron_cec.v FSN_TB=$(ECO2_SRC)/tb/heron_four_state_tb.sv \
	FSN_OUT=build/four_state_netlist

check-final-four-state-netlist: views eco2-sources
	$(MAKE) --no-print-directory -f eco/full_scale/four_state_netlist.mk four-state-netlist $(FOUR_STATE_NETLIST_ARGS)

check-final-four-state-netlist-selftest: views eco2-sources
	$(MAKE) --no-print-directory -f eco/full_scale/four_state_netlist.mk four-state-netlist-selftest \
		$(FOUR_STATE_NETLIST_ARGS)

# The trunk, feed and tap nets on the clock layers, in the final database
SPINE_ODB ?= $(FINAL_ODB)

.PHONY: check-spine check-spine-selftest
check-spine: eco2-final
	$(OPENROAD) -python -exit $(FLOW)/scripts/check_spine.py --odb $(SPINE_ODB) --config $(FLOW)/config.mk \
		| tee build/spine.log | grep -E "^(FAIL|spine:)"; \
	grep -q "^spine: PASS" build/spine.log

# A copy whose longest spine net is redrawn on M5 without its rule must fail the check, on that net's layers and rule
check-spine-selftest: eco2-final
	@mkdir -p build/spine_selftest
	$(OPENROAD) -python -exit $(FLOW)/scripts/damage_spine.py $(SPINE_ODB) build/spine_selftest/lowered.odb \
		$(FLOW)/config.mk > build/spine_selftest/damage.log 2>&1 || { tail -20 build/spine_selftest/damage.log; exit 1; }
	@grep "^damage:" build/spine_selftest/damage.log
	@net=$$(sed -n 's/^damage: net \([^ ]*\) .*/\1/p' build/spine_selftest/damage.log); \
	if $(OPENROAD) -python -exit $(FLOW)/scripts/check_spine.py --odb build/spine_selftest/lowered.odb \
		--config $(FLOW)/config.mk > build/spine_selftest/check.log 2>&1; then \
		echo "spine selftest: the lowered copy passed, which it must not"; exit 1; \
	fi; \
	grep -E "^FAIL spine.layers: $$net " build/spine_selftest/check.log || { \
		echo "spine selftest: the lowered copy failed, but not on $$net's layers"; exit 1; }; \
	grep -E "^FAIL spine.rule: $$net " build/spine_selftest/check.log || { \
		echo "spine selftest: the lowered copy failed, but not on $$net's rule"; exit 1; }; \
	echo "spine selftest: the lowered copy failed where it should"

final-checks: eco
	@failed=""; \
	for check in $(FINAL_CHECKS) $(FINAL_SELFTESTS); do \
		echo "final checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "final checks: FAILED$$failed"; exit 1; fi; \
	echo "final checks: all passed"

# Every result from the committed files: release 1.0.2's database and its sign-off, release 1.1's ECO on it and
# its sign-off, release 1.2's ECO on 1.1's with its views, the project's own checks on it and its sign-off. Each
# sign-off run starts once its database is built, beside the next ECO build or the final checks, and the runs take
# one lock, so that only one is under way at a time: a sign-off run of this block peaks near 12 GB in its own
# process, and three at once with the final checks ran the host (47 GB) out of memory. Flow steps run at NUM_CORES
# threads (their databases repeat only at a fixed count), sign-off runs at SIGNOFF_CORES. make -k goes on past a
# miss and fails at the end. The inner make is called by name, not as $(MAKE): make -n runs every recipe line that
# holds $(MAKE), and this one starts the sign-off runs.
ECO_CONFIG := signoff/heron_cec_eco.toml
ECO2_CONFIG := signoff/heron_cec_eco2.toml
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_LOCK := build/signoff.lock
SIGNOFF_PARTS := signoff-1-0-2 signoff-1-1 signoff-1-2 signoff-final-checks

.PHONY: signoff $(SIGNOFF_PARTS)

signoff:
	@status=0; \
	make --no-print-directory -k -j 4 NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) $(SIGNOFF_PARTS) \
		|| status=1; \
	grep -E "^(final checks|check|clock tree|central|scan|four-state|views|eco2|FAIL|PASS|FIGURE|SCAN|FOUR-STATE)" \
		build/final_checks.log; \
	for log in build/signoff_1_0_2.log build/signoff_1_1.log build/signoff_1_2.log; do \
		echo "$$log: $$(grep -E '^SIGNOFF ' $$log || echo 'no verdict')"; \
		grep -qE "^SIGNOFF PASS " $$log || status=1; \
	done; \
	exit $$status

# One sign-off run: its configuration and its log
signoff_run = flock $(SIGNOFF_LOCK) signoff run $(1) -j $(SIGNOFF_CORES) --record > $(2) 2>&1; status=$$?; \
	echo "$(1): $$(grep -E '^SIGNOFF ' $(2) || echo 'no verdict, see $(2)')"; exit $$status

signoff-1-0-2: eco
	@$(call signoff_run,$(CONFIG),build/signoff_1_0_2.log)

signoff-1-1: eco-final eco-design eco-resynth
	@$(call signoff_run,$(ECO_CONFIG),build/signoff_1_1.log)

signoff-1-2: views eco2-design eco2-resynth
	@$(call signoff_run,$(ECO2_CONFIG),build/signoff_1_2.log)

# The checks start once release 1.2's views are written, so that their own makes build nothing that the sign-off
# runs read
signoff-final-checks: views eco2-final eco2-sources
	@make --no-print-directory final-checks > build/final_checks.log 2>&1; status=$$?; \
	echo "final checks: $$(tail -n 1 build/final_checks.log)"; exit $$status

# Central network: no exception names it, zero overflow on M2 to M7, positive setup slack at SS
CENTRAL_ODB ?= $(RESULTS)/5_1_grt.odb
CENTRAL_GRT_LOG ?= $(LOGS)/5_1_grt.log
CENTRAL_SPEF ?=
CENTRAL_SDCS := flow/constraints/heron_cec_func.sdc flow/constraints/heron_cec_shift.sdc

.PHONY: check-central-network check-central-network-selftest

check-central-network:
	@HERON_ODB=$(CENTRAL_ODB) HERON_GRT_LOG=$(CENTRAL_GRT_LOG) HERON_SDCS="$(CENTRAL_SDCS)" HERON_SPEF=$(CENTRAL_SPEF) \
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

# Scan shift simulation through every chain, with cell models read from the flow's Liberty files. Taps, fill and
# decap have no function and no model, so they are dropped from the netlist.
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_BUILD := build/scan
SCAN_LIBS = $(filter-out %250407.lib.gz,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)))
SCAN_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top-module heron_scan_tb -j $(NUM_CORES)

.PHONY: scan-sim scan-sim-selftest scan-models

# Build the cell models once per checkout; the clock gate comes from the bench's own model
scan-models: $(SCAN_BUILD)/cells.v
$(SCAN_BUILD)/cells.v:
	@mkdir -p $(SCAN_BUILD)
	@echo "scan: cell models from $(words $(SCAN_LIBS)) Liberty files"
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@.raw"
	cp tb/ICGx1_ASAP7_75t_R.v $(SCAN_BUILD)/gates.v
	sed -e 's/module ICGx1_ASAP7_75t_R/module ICGx4_ASAP7_75t_SL/' tb/ICGx1_ASAP7_75t_R.v >> $(SCAN_BUILD)/gates.v
	mv $@.raw $@

# Chain lengths as the stitching script reported them
scan_lengths = $(shell grep -h "scan: chain" $(LOGS)/3_*.log | awk '{gsub(",", "", $$3); gsub(",", "", $$4); printf "+chain%d=%d ", $$3, $$4}')

define scan_run
	@mkdir -p $(SCAN_BUILD)/$(1)
	verilator $(SCAN_FLAGS) --Mdir $(SCAN_BUILD)/$(1)/obj $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/gates.v \
		tb/fakeram7_256x256.v tb/fakeram_256x64.v $(2) tb/heron_scan_tb.sv > $(SCAN_BUILD)/$(1)/build.log 2>&1 \
		|| { tail -20 $(SCAN_BUILD)/$(1)/build.log; exit 1; }
	$(SCAN_BUILD)/$(1)/obj/Vheron_scan_tb $(scan_lengths) > $(SCAN_BUILD)/$(1)/run.log 2>&1; true
	@grep -E "^(scan|SCAN)" $(SCAN_BUILD)/$(1)/run.log
endef

scan-sim: place scan-models
	@echo "scan: netlist of $(SCAN_ODB)"
	HERON_ODB=$(SCAN_ODB) HERON_NETLIST=$(SCAN_BUILD)/netlist_layout.v $(OPENROAD) -exit flow/scripts/write_netlist.tcl \
		> $(SCAN_BUILD)/netlist.log 2>&1
	grep -vE "^ *(TAPCELL|FILLER|DECAP)" $(SCAN_BUILD)/netlist_layout.v > $(SCAN_BUILD)/netlist.v
	$(call scan_run,good,$(SCAN_BUILD)/netlist.v)
	@grep -q "^SCAN PASS" $(SCAN_BUILD)/good/run.log

# A netlist with one scan input tied low must fail
scan-sim-selftest: scan-sim
	$(PYTHON) flow/scripts/cut_scan_link.py $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/broken.v
	$(call scan_run,broken,$(SCAN_BUILD)/broken.v)
	@if grep -q "^SCAN PASS" $(SCAN_BUILD)/broken/run.log || ! grep -q "^SCAN FAIL chain" $(SCAN_BUILD)/broken/run.log; then \
		echo "scan: the broken chain was not caught"; exit 1; \
	fi
	@echo "scan: the broken chain fails, as it must"
