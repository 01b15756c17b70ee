# Heron-CEC layout flow

HERON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW := $(HERON_ROOT)/flow
WORK ?= $(HERON_ROOT)/build/flow
NUM_CORES ?= 8
RTL ?= $(addprefix $(HERON_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HERON_ROOT)/design.json'))['files']))"))


RESULTS := $(WORK)/results/asap7/heron_cec/base
LOGS := $(WORK)/logs/asap7/heron_cec/base
STAMPS := $(WORK)/stamps
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' 'HERON_RTL=$(RTL)' HERON_FLOORPLAN=$(WORK)/floorplan
OPENROAD = openroad -no_init -threads $(NUM_CORES)

# Placement repairs setup at the slow corner alone. From the clock tree on, both sign-off corners are loaded,
# so that hold is repaired at the fast one.
ORFS_CORNERS = $(ORFS) 'CORNERS=slow fast'

# Stage keys from the content of each stage's inputs. Later stages call the flow's do- steps, so that the
# flow's own date checks never rerun an earlier stage. Each stage reads only its own sections of config.mk.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
settings = <(awk 'prev == "" && /^\# / { keep = (substr($$0, 3) ~ /^($(1))/) } { prev = $$0 } keep' $(FLOW)/config.mk)
SYNTH_SETTINGS := <(grep -E '^export (DESIGN|PLATFORM|VERILOG|SYNTH|ADDITIONAL|CORNER|ASAP7|ADDER|ABC)' $(FLOW)/config.mk)
SYNTH_KEY := $(call hash,$(RTL) $(SYNTH_SETTINGS) $(FLOW)/constraints/heron_cec_func.sdc $(FLOW)/scripts/synth.tcl)
FLOORPLAN_KEY := $(call hash,<(echo $(SYNTH_KEY)) \
	$(call settings,Heron-CEC|Sources|Macros|Synthesis|Floorplan|Routing layers) $(FLOW)/scripts/floorplan.py \
	$(FLOW)/scripts/heron_floorplan.tcl $(FLOW)/scripts/pdn.tcl $(FLOW)/scripts/scan_replace.tcl)
PLACE_KEY := $(call hash,<(echo $(FLOORPLAN_KEY)) $(call settings,Placement) \
	$(FLOW)/scripts/scan_stitch.tcl $(FLOW)/scripts/supply_connect.tcl)
CTS_KEY := $(call hash,<(echo $(PLACE_KEY)) $(call settings,Corners|Clock tree) \
	$(FLOW)/scripts/cts_prepare.tcl $(FLOW)/scripts/clock_rc.tcl $(FLOW)/scripts/clock_trunk.tcl $(FLOW)/scripts/clock_balance.tcl \
	$(FLOW)/scripts/cts_finish.tcl)
GLOBAL_ROUTE_KEY := $(call hash,<(echo $(CTS_KEY)) $(call settings,Global and detailed routing))
ROUTE_KEY := $(call hash,<(echo $(GLOBAL_ROUTE_KEY)) $(call settings,Clock spine) $(FLOW)/scripts/clock_spine.tcl)
FINAL_KEY := $(call hash,<(echo $(ROUTE_KEY)) $(call settings,Final) $(FLOW)/scripts/layer_rc.tcl)

ECO_KEY := $(call hash,<(echo $(FINAL_KEY)) $(call settings,ECO) $(FLOW)/scripts/eco.tcl $(FLOW)/scripts/eco_apply.py)

# A stamp stands only while its stage's database does: a build folder restored in part reruns from the first
# stage whose result is missing.
STAGE_RESULTS := synth:1_synth.odb floorplan:2_floorplan.odb global_place:3_3_place_gp.odb place:3_place.odb \
	cts:4_cts.odb global_route:5_1_grt.odb route:5_route.odb final:6_final.gds eco:../eco/6_final.gds
$(foreach stage,$(STAGE_RESULTS),$(if $(wildcard $(RESULTS)/$(lastword $(subst :, ,$(stage)))),,\
	$(shell rm -f $(STAMPS)/$(firstword $(subst :, ,$(stage)))-*)))

.PHONY: synth floorplan global_place place cts global_route route final eco report image routed-image summary-image check check-selftest keys \
	stage-hashes

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
global_place: $(STAMPS)/global_place-$(PLACE_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
global_route: $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)

# The first 20 characters of each stage database's sha1, as the flow's logs give them, to compare two builds
stage-hashes:
	@cd $(RESULTS) && for file in $$(ls *.odb | sort); do echo "$$file $$(sha1sum $$file | cut -c1-20)"; done
	@[ ! -f $(ECO_RESULTS)/6_final.odb ] || echo "eco/6_final.odb $$(sha1sum $(ECO_RESULTS)/6_final.odb | cut -c1-20)"

keys:
	@echo "synth $(SYNTH_KEY) floorplan $(FLOORPLAN_KEY) place $(PLACE_KEY) cts $(CTS_KEY)" \
		"route $(ROUTE_KEY) final $(FINAL_KEY) eco $(ECO_KEY)"

$(STAMPS)/synth-$(SYNTH_KEY):
	@echo "flow: synthesis, key $(SYNTH_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh synth $(SYNTH_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	@echo "flow: floorplan, key $(FLOORPLAN_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh floorplan $(FLOORPLAN_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/{floorplan,global_place,place,cts,global_route,route,final}-*
	python3 $(FLOW)/scripts/floorplan.py --out $(WORK)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place-$(PLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	@echo "flow: global placement, key $(PLACE_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh global_place $(PLACE_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/{global_place,place,cts,global_route,route,final}-* $(RESULTS)/{3,4,5,6}_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair timing once the cells are legal, and carry the repaired database on as 3_place
$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/global_place-$(PLACE_KEY)
	@echo "flow: resizing, detailed placement and timing repair, key $(PLACE_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh place $(PLACE_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/{place,cts,global_route,route,final}-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	@echo "flow: clock tree, key $(CTS_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh cts $(CTS_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/{cts,global_route,route,final}-* $(RESULTS)/{4,5,6}_*
	$(ORFS_CORNERS) do-4_1_cts do-4_cts
	touch $@

$(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY): $(STAMPS)/cts-$(CTS_KEY)
	@echo "flow: global route, key $(GLOBAL_ROUTE_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh global_route $(GLOBAL_ROUTE_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/{global_route,route,final}-* $(RESULTS)/{5,6}_*
	$(ORFS_CORNERS) SLEW_MARGIN=$(call config_value,HERON_GRT_SLEW_MARGIN) do-5_1_grt
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
	@echo "flow: detailed route and fill, key $(ROUTE_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh route $(ROUTE_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/{route,final}-* $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/6_*
	$(ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	@echo "flow: final database and GDS, key $(FINAL_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh final $(FINAL_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/final-* $(RESULTS)/6_*
	$(ORFS_CORNERS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# Repair the routed database in a flow variant of its own, which the flow then fills, reports and streams
ECO_RESULTS := $(WORK)/results/asap7/heron_cec/eco
ECO_LOGS := $(WORK)/logs/asap7/heron_cec/eco
ECO_REPORTS := $(WORK)/reports/asap7/heron_cec/eco
config_value = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' $(FLOW)/config.mk)

ECO_ENV = HERON_ECO_OUT=$(ECO_RESULTS)/5_route.odb HERON_SDC=$(FLOW)/constraints/heron_cec_func.sdc \
	HERON_ECO_SPEF=$(ECO_RESULTS)/eco.spef HERON_ECO_DRC=$(ECO_REPORTS)/5_route_drc.rpt \
	HERON_ECO_SWAPS=$(ECO_RESULTS)/swaps.txt \
	HERON_ECO_SLEW_LIMIT=$(call config_value,HERON_ECO_SLEW_LIMIT) \
	HERON_ECO_HOLD_MARGIN=$(call config_value,HERON_ECO_HOLD_MARGIN) \
	HERON_ECO_SETUP_MARGIN=$(call config_value,HERON_ECO_SETUP_MARGIN) \
	HERON_ECO_ADD_CELLS=$(call config_value,HERON_ECO_ADD_CELLS) \
	HERON_ECO_ROUTE_ITERATIONS=$(call config_value,HERON_ECO_ROUTE_ITERATIONS)

$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/final-$(FINAL_KEY)
	@echo "flow: ECO on the routed database, key $(ECO_KEY)"
	@mkdir -p $(WORK) && $(FLOW)/scripts/host_fingerprint.sh eco $(ECO_KEY) $(NUM_CORES) | tee -a $(WORK)/host.log
	rm -f $(STAMPS)/eco-*
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) HERON_ECO_IN=$(RESULTS)/6_final.odb \
		$(OPENROAD) -exit $(FLOW)/scripts/eco.tcl > $(ECO_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/5_4_eco.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/5_4_eco.log
	@if grep -q "^eco: no wire to change" $(ECO_LOGS)/5_4_eco.log; then \
		echo "flow: swaps applied to the routed database outside openroad's router, then judged"; \
		HERON_ECO_IN=$(RESULTS)/6_final.odb HERON_ECO_SWAPS=$(ECO_RESULTS)/swaps.txt HERON_ECO_OUT=$(ECO_RESULTS)/5_route.odb \
			openroad -python -exit $(FLOW)/scripts/eco_apply.py > $(ECO_LOGS)/5_5_eco_apply.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/5_5_eco_apply.log; exit 1; }; \
		grep "^eco apply:" $(ECO_LOGS)/5_5_eco_apply.log; \
		$(ECO_ENV) HERON_ECO_JUDGE=1 HERON_ECO_IN=$(ECO_RESULTS)/5_route.odb \
			$(OPENROAD) -exit $(FLOW)/scripts/eco.tcl > $(ECO_LOGS)/5_6_eco_judge.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/5_6_eco_judge.log; exit 1; }; \
		grep "^eco:" $(ECO_LOGS)/5_6_eco_judge.log; \
	fi
	@if grep -q "^eco: unchanged" $(ECO_LOGS)/5_4_eco.log; then \
		echo "flow: the ECO changed nothing, so the final database is carried on"; \
		for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.def 6_final.spef; do \
			cp $(RESULTS)/$$file $(ECO_RESULTS)/$$file || exit 1; \
		done; \
	else \
		cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
		$(ORFS_CORNERS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	fi
	touch $@

# Timing, cells by unit, area and utilization of every stage built so far
REPORT_STAGES := 3_3_place_gp 3_place 4_cts 5_1_grt 5_route 6_final

report: place
	@for stage in $(REPORT_STAGES); do \
		[ -f $(RESULTS)/$$stage.odb ] || continue; \
		echo "report: $$stage"; \
		HERON_ODB=$(RESULTS)/$$stage.odb HERON_FLOW=$(FLOW) $(OPENROAD) -exit $(FLOW)/scripts/report_stage.tcl \
			> $(WORK)/$$stage.report 2>&1 || { tail -20 $(WORK)/$$stage.report; exit 1; }; \
		grep -E "^report: (setup|hold|area|utilization|cells)" $(WORK)/$$stage.report; \
	done

# Picture of the placed design
image: place
	@echo "image: $(WORK)/heron_cec_placed.png"
	HERON_ODB=$(RESULTS)/3_place.odb HERON_IMAGE=$(WORK)/heron_cec_placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit $(FLOW)/scripts/layout_image.tcl > $(WORK)/image.log 2>&1 \
		|| { tail -20 $(WORK)/image.log; exit 1; }
	@test -s $(WORK)/heron_cec_placed.png || { echo "image: no picture written"; exit 1; }

# Picture of the routed design, signal and clock wires over the cells
routed-image: final
	@echo "image: $(WORK)/heron_cec_routed.png"
	HERON_ODB=$(RESULTS)/6_final.odb HERON_IMAGE=$(WORK)/heron_cec_routed.png HERON_WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit $(FLOW)/scripts/layout_image.tcl > $(WORK)/routed_image.log 2>&1 \
		|| { tail -20 $(WORK)/routed_image.log; exit 1; }
	@test -s $(WORK)/heron_cec_routed.png || { echo "image: no picture written"; exit 1; }

# Small picture for the README: macros, cells by unit and the clock spine's wires on M6 and M7, from the ECO stage's
# final database
summary-image: eco
	@echo "image: $(WORK)/heron_cec.png"
	HERON_ODB=$(ECO_RESULTS)/6_final.odb HERON_IMAGE=$(WORK)/heron_cec.png HERON_SPINE=1 HERON_RESOLUTION=0.36 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(FLOW)/scripts/layout_image.tcl > $(WORK)/summary_image.log 2>&1 \
		|| { tail -20 $(WORK)/summary_image.log; exit 1; }
	@test -s $(WORK)/heron_cec.png || { echo "image: no picture written"; exit 1; }

# Placed-design checks for CI
CHECK_ODB := $(RESULTS)/3_place.odb

check: place
	@echo "check: floorplan and scan targets"
	$(OPENROAD) -python -exit $(FLOW)/scripts/check_floorplan.py \
		--odb $(CHECK_ODB) --floorplan $(WORK)/floorplan/floorplan.json --config $(FLOW)/config.mk
	@for mode in func shift; do \
		echo "check: constraints in mode $$mode"; \
		HERON_ODB=$(CHECK_ODB) HERON_MODE=$$mode HERON_SDC=$(FLOW)/constraints/heron_cec_$$mode.sdc \
			HERON_PORT_HOLD_PROBE=$(call config_value,HERON_PORT_HOLD_MARGIN) \
			$(OPENROAD) -exit $(FLOW)/scripts/check_constraints.tcl || exit 1; \
	done
	@echo "check: sign-off early run"
	cd $(HERON_ROOT) && signoff run signoff/heron_cec.toml --out build/signoff/early --early $(CHECK_ODB)

# Each check must fail on a damaged copy of the placed design, and for the damage done
SELFTEST_CASES := rotate_macro:macro.orientation move_pin:pins.s_axis break_chain:scan.c cut_supply:supply.pins \
	crowd_core:utilization swap_slvt:slvt squash_core:aspect upper_wire:power.layers

check-selftest: place
	@echo "selftest: damaging copies of the placed design"
	mkdir -p $(WORK)/selftest
	rm -f $(WORK)/selftest/*
	@for case in $(SELFTEST_CASES); do \
		kind=$${case%%:*}; expected=$${case#*:}; \
		$(OPENROAD) -python -exit $(FLOW)/scripts/damage.py $(CHECK_ODB) $(WORK)/selftest $$kind \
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
	sed 's/fakeram7_256x256 \*\/fakeram_256x64/fakeram7_512x256 *\/fakeram_512x64/' $(FLOW)/constraints/heron_cec_shift.sdc > $(WORK)/selftest/bad_shift.sdc
	@if HERON_ODB=$(CHECK_ODB) HERON_MODE=shift HERON_SDC=$(WORK)/selftest/bad_shift.sdc \
		$(OPENROAD) -exit $(FLOW)/scripts/check_constraints.tcl > $(WORK)/selftest/sdc.log 2>&1; then \
		echo "selftest: the damaged SDC passed, which it must not"; exit 1; \
	fi
	@grep -E "^FAIL shift names" $(WORK)/selftest/sdc.log || { echo "selftest: the damaged SDC failed elsewhere"; exit 1; }
	@echo "selftest: an SDC whose outputs' minimum delays rise with the port hold margin"
	sed '/set_output_delay/s/-min \[expr {-$$port_hold}\]/-min $$port_hold/' $(FLOW)/constraints/heron_cec_func.sdc \
		> $(WORK)/selftest/raised_func.sdc
	@! cmp -s $(FLOW)/constraints/heron_cec_func.sdc $(WORK)/selftest/raised_func.sdc \
		|| { echo "selftest: the edit to the outputs' minimum delays matched nothing"; exit 1; }
	@if HERON_ODB=$(CHECK_ODB) HERON_MODE=func HERON_SDC=$(WORK)/selftest/raised_func.sdc \
		HERON_PORT_HOLD_PROBE=$(call config_value,HERON_PORT_HOLD_MARGIN) \
		$(OPENROAD) -exit $(FLOW)/scripts/check_constraints.tcl > $(WORK)/selftest/port_hold.log 2>&1; then \
		echo "selftest: the raised minimum delays passed, which they must not"; exit 1; \
	fi
	@grep -E "^FAIL func port hold margin" $(WORK)/selftest/port_hold.log \
		|| { echo "selftest: the raised minimum delays failed elsewhere"; exit 1; }
	@echo "selftest: every damaged input failed where it should"
