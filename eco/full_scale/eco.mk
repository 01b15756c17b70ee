# Heron-CEC release 1.1 sources

SHELL := /bin/bash

# A flow setting's first word, read before any key that names it
eco_config_value = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' flow/config.mk)

ECO_DIR     := eco/full_scale
ECO_SRC     := build/eco/src
ECO_STAMPS  := build/eco/stamps
ECO_TREES   := rtl tb tests model design.json
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

# Key the copy on the committed files, by name and blob id, and on the patches' names and content
ECO_SOURCES_KEY := $(shell { git ls-tree -r HEAD -- $(ECO_TREES); echo $(ECO_PATCHES); cat $(ECO_PATCHES); } \
	| sha256sum | cut -c1-16)
ECO_SOURCES_STAMP := $(ECO_STAMPS)/sources-$(ECO_SOURCES_KEY)

# A stamp stands only while the copy does
$(if $(wildcard $(ECO_SRC)/design.json),,$(shell rm -f $(ECO_STAMPS)/sources-*))

.PHONY: eco-sources

eco-sources: $(ECO_SOURCES_STAMP)

# Take the files from HEAD, not from the working tree, so that the patches always meet the committed sources
$(ECO_SOURCES_STAMP):
	@echo "eco-sources: key $(ECO_SOURCES_KEY)"
	@git diff --quiet HEAD -- $(ECO_TREES) \
		|| echo "eco-sources: uncommitted edits under $(ECO_TREES) are left out of the copy"
	@rm -rf $(ECO_SRC) $(ECO_STAMPS)
	@mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	@echo "eco-sources: copying $(ECO_TREES) from HEAD $$(git rev-parse --short HEAD) into $(ECO_SRC)"
	@git archive --format=tar -o $(ECO_STAMPS)/sources.tar HEAD -- $(ECO_TREES)
	@tar -x -f $(ECO_STAMPS)/sources.tar -C $(ECO_SRC) && rm $(ECO_STAMPS)/sources.tar
	@for patch in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_STAMPS)/patch.log 2>&1 || { \
			sed 's/^/    /' $(ECO_STAMPS)/patch.log; \
			echo "eco-sources: $$patch does not apply to the committed sources"; \
			rm -rf $(ECO_SRC); exit 1; }; \
		sed 's/^/    /' $(ECO_STAMPS)/patch.log; \
	done
	@touch $@
	@echo "eco-sources: $(ECO_SRC) ready"

# The patched design's description for sign-off, its RTL and bench taken from the patched copy. The test data,
# specification and model are main's, which carry the full-scale cases and the --full-scale option.
ECO_DESIGN := $(ECO_SRC)/heron_cec_eco.json

.PHONY: eco-design

eco-design: $(ECO_SOURCES_STAMP)
	@python3 -c "import json; d = json.load(open('$(ECO_SRC)/design.json')); \
		d['files'] = ['$(ECO_SRC)/' + f for f in d['files']]; \
		d['bench']['files'] = ['$(ECO_SRC)/' + f for f in d['bench']['files']]; \
		json.dump(d, open('$(ECO_DESIGN)', 'w'), indent=2)"
	@echo "eco-design: $(ECO_DESIGN)"

# Everything the ECO adds, synthesized alone with the start release's synthesis settings: the counting module
# from the patched sources and the read-path hook-up, behind the inputs that the start netlist offers
ECO_SYNTH := build/eco/synth
ECO_SYNTH_FILES := $(ECO_SRC)/rtl/heron_full_scale.sv $(ECO_DIR)/hookup.sv $(ECO_DIR)/eco_top.sv
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/results/asap7/heron_full_scale_eco/base/1_2_yosys.v
ECO_SYNTH_KEY := $(shell cat $(ECO_DIR)/rtl.patch $(ECO_DIR)/hookup.sv $(ECO_DIR)/eco_top.sv \
	<(grep -E '^export (SYNTH|ABC|ADDER|ASAP7|CORNER)' flow/config.mk) | sha256sum | cut -c1-16)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/synth-$(ECO_SYNTH_KEY)

$(ECO_SYNTH)/synth-$(ECO_SYNTH_KEY): | $(ECO_SOURCES_STAMP)
	@rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	@echo "create_clock -name clk -period 889 [get_ports clk]" > $(ECO_SYNTH)/eco.sdc
	@echo "eco-synth: heron_full_scale_eco with flow/config.mk's synthesis settings"
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(ECO_SYNTH)) NUM_CORES=$(or $(NUM_CORES),8) \
		'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*' 'HERON_RTL=$(abspath $(ECO_SYNTH_FILES))' \
		DESIGN_NAME=heron_full_scale_eco DESIGN_NICKNAME=heron_full_scale_eco SDC_FILE=$(abspath $(ECO_SYNTH)/eco.sdc) \
		HERON_FLOORPLAN=$(abspath $(ECO_SYNTH)/floorplan) synth > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@test -s $(ECO_SYNTH_NETLIST) || { echo "eco-synth: no netlist written"; exit 1; }
	@echo "eco-synth: $$(grep -o '[A-Za-z0-9]*_ASAP7_75t_[LRS]*' $(ECO_SYNTH_NETLIST) | wc -l) cells," \
		"$$(grep -c '^ *DFF' $(ECO_SYNTH_NETLIST)) flip-flops in $(ECO_SYNTH_NETLIST)"
	@touch $@

# Registers, D and QN nets and nearby ungated clock leaves of the start database
ECO_START_ODB := build/flow/results/asap7/heron_cec/eco/6_final.odb

.PHONY: eco-points

eco-points:
	@test -s $(ECO_START_ODB) || { echo "eco-points: $(ECO_START_ODB) is missing; run make -C flow eco first"; exit 1; }
	@mkdir -p build/eco
	openroad -no_init -threads 1 -python -exit eco/full_scale/points.py --odb $(ECO_START_ODB) > build/eco/points.txt 2>&1 \
		|| { tail -5 build/eco/points.txt; exit 1; }
	@grep -E "^(leaf|points)" build/eco/points.txt

# Prove the read-path hook-up against the patched register block, and see the proof fail without the rule that
# a complete write goes ahead of a read
ECO_PROOF := build/eco/hookup_proof

.PHONY: eco-hookup-proof

eco-hookup-proof: $(ECO_SOURCES_STAMP)
	@rm -rf $(ECO_PROOF) && mkdir -p $(ECO_PROOF)
	@git show HEAD:rtl/heron_regs.sv > $(ECO_PROOF)/start_regs.sv
	python3 eco/full_scale/hookup_proof.py --start $(ECO_PROOF)/start_regs.sv --patched $(ECO_SRC)/rtl/heron_regs.sv \
		--hookup $(ECO_DIR)/hookup.sv --out $(ECO_PROOF)/proof
	@sed 's/ \&\& !write_pair \&\& / \&\& /' $(ECO_DIR)/hookup.sv > $(ECO_PROOF)/hookup_damaged.sv
	@if cmp -s $(ECO_DIR)/hookup.sv $(ECO_PROOF)/hookup_damaged.sv; then \
		echo "eco-hookup-proof: the damage found nothing to change"; exit 1; fi
	@if python3 eco/full_scale/hookup_proof.py --start $(ECO_PROOF)/start_regs.sv --patched $(ECO_SRC)/rtl/heron_regs.sv \
		--hookup $(ECO_PROOF)/hookup_damaged.sv --out $(ECO_PROOF)/damaged 2>&1 | tee $(ECO_PROOF)/damaged.txt \
		| grep -q "model found\|a state and input"; then \
		echo "eco-hookup-proof: the damaged hook-up failed, as it must"; \
	else \
		echo "eco-hookup-proof: the damaged hook-up was not caught"; exit 1; fi

# Import the ECO logic into a copy of the start database, its cells unplaced
ECO_NETLIST_ODB := build/eco/netlist/eco_netlist.odb

# Each layout step is keyed on the content of its inputs. The start database enters by the key of the flow stage
# that builds it (flow/Makefile), which make knows before that database exists: a key taken from the database
# itself was empty on a clean checkout and changed once the database was built, so that a second make in the same
# build (the final checks beside the sign-off run) built every ECO step again under the sign-off run.
ECO_STEPS := build/eco/steps
eco_hash = $(shell cat $(1) | sha256sum | cut -c1-16)
ifndef ECO_KEY
$(error eco.mk takes the start database's key from flow/Makefile: run make from the top folder, which includes both)
endif
ECO_START_KEY := $(ECO_KEY)
ECO_NETLIST_KEY := $(call eco_hash,<(echo $(ECO_START_KEY) $(ECO_SYNTH_KEY)) $(ECO_DIR)/netlist_change.py)

.PHONY: eco-netlist

eco-netlist: $(ECO_STEPS)/netlist-$(ECO_NETLIST_KEY)

$(ECO_STEPS)/netlist-$(ECO_NETLIST_KEY): $(ECO_SYNTH)/synth-$(ECO_SYNTH_KEY) $(STAMPS)/eco-$(ECO_START_KEY)
	@test -s $(ECO_START_ODB) || { echo "eco-netlist: $(ECO_START_ODB) is missing; run make -C flow eco first"; exit 1; }
	@rm -f $(ECO_STEPS)/netlist-* && mkdir -p $(ECO_STEPS) $(dir $(ECO_NETLIST_ODB))
	openroad -no_init -threads 1 -python -exit eco/full_scale/netlist_change.py --start $(ECO_START_ODB) \
		--logic $(ECO_SYNTH)/results/asap7/heron_full_scale_eco/base/1_synth.odb --out $(ECO_NETLIST_ODB) \
		> $(dir $(ECO_NETLIST_ODB))/netlist_change.log 2>&1 || { tail -5 $(dir $(ECO_NETLIST_ODB))/netlist_change.log; exit 1; }
	@grep "^netlist change:" $(dir $(ECO_NETLIST_ODB))/netlist_change.log
	@touch $@

# Place the new cells with every start cell locked, hang the flops on clock leaves and splice them into the chains
ECO_PLACED_ODB := build/eco/place/eco_placed.odb
ECO_FILL_CELLS := $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(foreach vt,L R SL,$(cell)_ASAP7_75t_$(vt)))

ECO_PLACE_KEY := $(call eco_hash,<(echo $(ECO_NETLIST_KEY) $(ECO_FILL_CELLS) 4 15 BUFx2_ASAP7_75t_R) $(ECO_DIR)/place.tcl \
	flow/constraints/heron_cec_shift.sdc flow/scripts/corner.tcl)

.PHONY: eco-place

eco-place: $(ECO_STEPS)/place-$(ECO_PLACE_KEY)

$(ECO_STEPS)/place-$(ECO_PLACE_KEY): $(ECO_STEPS)/netlist-$(ECO_NETLIST_KEY)
	@rm -f $(ECO_STEPS)/place-* && mkdir -p $(dir $(ECO_PLACED_ODB))
	HERON_ECO_NETLIST=$(ECO_NETLIST_ODB) HERON_ECO_PLACED=$(ECO_PLACED_ODB) HERON_ECO_LEAF_LIMIT=4 \
		HERON_ECO_HOLD_TARGET=15 HERON_ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
		FILL_CELLS='$(ECO_FILL_CELLS)' openroad -no_init -threads 8 -exit eco/full_scale/place.tcl \
		> $(dir $(ECO_PLACED_ODB))/place.log 2>&1 || { grep -E "ERROR|Failure" $(dir $(ECO_PLACED_ODB))/place.log | tail -5; exit 1; }
	@grep -E "^eco (place|clock|scan|hold): [^e]" $(dir $(ECO_PLACED_ODB))/place.log
	@touch $@

# Route the changed nets alone: cut a scratch window in which every other net is held as a special net, route it,
# and copy the changed nets' wires into the placed database
ECO_ROUTE := build/eco/route
ECO_ROUTED_ODB := $(ECO_ROUTE)/eco_routed.odb
ECO_LEFS = $(shell for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do \
	$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=/tmp print-$$name \
	| sed -n "s/^$$name: //p"; done)

# Held nets that a check of an earlier build's routed result named, routed again from the first round, if listed
ECO_ROUTE_ALSO := $(wildcard $(ECO_DIR)/route_also.txt)

ECO_ROUTE_KEY := $(call eco_hash,<(echo $(ECO_PLACE_KEY) 4 10 $(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS)) $(addprefix $(ECO_DIR)/,route_window.py route.tcl \
	route_rounds.sh route_copy.py) <(grep "^export HERON_SPINE_DRIVERS" flow/config.mk) $(ECO_ROUTE_ALSO))

ECO_SPINE_DRIVERS = $(shell sed -n 's/^export HERON_SPINE_DRIVERS *= *//p' flow/config.mk)

.PHONY: eco-route

eco-route: $(ECO_STEPS)/route-$(ECO_ROUTE_KEY)

$(ECO_STEPS)/route-$(ECO_ROUTE_KEY): $(ECO_STEPS)/place-$(ECO_PLACE_KEY)
	@rm -f $(ECO_STEPS)/route-* && rm -rf $(ECO_ROUTE) && mkdir -p $(ECO_ROUTE)
	HERON_ECO_LEFS="$(ECO_LEFS)" HERON_ECO_SPINE_DRIVERS="$(ECO_SPINE_DRIVERS)" HERON_ECO_ALSO="$(ECO_ROUTE_ALSO)" \
		$(ECO_DIR)/route_rounds.sh $(ECO_START_ODB) $(ECO_PLACED_ODB) $(ECO_ROUTE) \
		$(or $(NUM_CORES),8) 4 10 $(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS)
	@touch $@

# A second pass on the routed database, when eco/full_scale/route_fix.txt lists nets: only those nets are routed
# again, with every other wire held, including the first pass's. It serves the few held wires that sign-off's
# routing check named against routed ones, which the router does not check (corner spacing, end-of-line), without
# routing every changed net again.
ECO_ROUTE_FIX_LIST := $(wildcard $(ECO_DIR)/route_fix.txt)
ECO_ROUTE_FIX := build/eco/route_fix
ECO_ROUTE_FIX_KEY := $(call eco_hash,<(echo $(ECO_ROUTE_KEY)) $(ECO_ROUTE_FIX_LIST))
ECO_ROUTE_FINAL_ODB := $(if $(ECO_ROUTE_FIX_LIST),$(ECO_ROUTE_FIX)/eco_routed.odb,$(ECO_ROUTED_ODB))

.PHONY: eco-route-fix

eco-route-fix: $(ECO_STEPS)/route_fix-$(ECO_ROUTE_FIX_KEY)

$(ECO_STEPS)/route_fix-$(ECO_ROUTE_FIX_KEY): $(ECO_STEPS)/route-$(ECO_ROUTE_KEY)
	@rm -f $(ECO_STEPS)/route_fix-* && rm -rf $(ECO_ROUTE_FIX) && mkdir -p $(ECO_ROUTE_FIX)
	$(if $(ECO_ROUTE_FIX_LIST),HERON_ECO_LEFS="$(ECO_LEFS)" HERON_ECO_SPINE_DRIVERS="$(ECO_SPINE_DRIVERS)" \
		HERON_ECO_ALSO="$(ECO_ROUTE_FIX_LIST)" HERON_ECO_WINDOW_ARGS=--only-listed \
		$(ECO_DIR)/route_rounds.sh $(ECO_START_ODB) $(ECO_ROUTED_ODB) $(ECO_ROUTE_FIX) \
		$(or $(NUM_CORES),8) 4 10 $(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS),@echo "eco-route-fix: no list, nothing to do")
	@touch $@

# The whole patched RTL synthesized with the start release's synthesis settings, for sign-off's equiv
ECO_RESYNTH := build/eco/resynth
ECO_RTL = $(addprefix $(abspath $(ECO_SRC))/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))"))

.PHONY: eco-resynth

eco-resynth: $(ECO_SOURCES_STAMP)
	$(MAKE) --no-print-directory -C flow synth WORK=$(abspath $(ECO_RESYNTH)) 'RTL=$(ECO_RTL)' NUM_CORES=$(or $(NUM_CORES),8)
	@test -s $(ECO_RESYNTH)/results/asap7/heron_cec/base/1_2_yosys.v || { echo "eco-resynth: no netlist"; exit 1; }

# Closure: the flow's routed-database ECO (flow/scripts/eco.tcl) judges the routed ECO database on extracted
# wires and repairs it by threshold-voltage swaps, which keep every wire; eco_apply.py makes the swapped database
# outside the router's reach, and eco.tcl judges it again
ECO_CLOSE := build/eco/close
ECO_CLOSE_ENV = HERON_SDC=$(abspath flow/constraints/heron_cec_func.sdc) HERON_ECO_SPEF=$(ECO_CLOSE)/eco.spef \
	HERON_ECO_DRC=$(ECO_CLOSE)/eco_drc.rpt HERON_ECO_SWAPS=$(ECO_CLOSE)/swaps.txt \
	HERON_ECO_SLEW_LIMIT=$(call eco_config_value,HERON_ECO_SLEW_LIMIT) \
	HERON_ECO_HOLD_MARGIN=$(call eco_config_value,HERON_ECO_HOLD_MARGIN) \
	HERON_ECO_SETUP_MARGIN=$(call eco_config_value,HERON_ECO_SETUP_MARGIN) \
	HERON_ECO_ADD_CELLS=0 HERON_ECO_ROUTE_ITERATIONS=$(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS)
ECO_CLOSED_ODB := $(ECO_CLOSE)/5_route.odb

ECO_CLOSE_KEY := $(call eco_hash,<(echo $(ECO_ROUTE_FIX_KEY)) flow/scripts/eco.tcl flow/scripts/eco_apply.py \
	flow/constraints/heron_cec_func.sdc <(grep "^export HERON_ECO_" flow/config.mk))

.PHONY: eco-close

eco-close: $(ECO_STEPS)/close-$(ECO_CLOSE_KEY)

$(ECO_STEPS)/close-$(ECO_CLOSE_KEY): $(ECO_STEPS)/route_fix-$(ECO_ROUTE_FIX_KEY)
	@rm -f $(ECO_STEPS)/close-* && rm -rf $(ECO_CLOSE) && mkdir -p $(ECO_CLOSE)
	$(ECO_CLOSE_ENV) HERON_ECO_IN=$(ECO_ROUTE_FINAL_ODB) HERON_ECO_OUT=$(ECO_CLOSED_ODB) \
		openroad -no_init -threads $(or $(NUM_CORES),8) -exit flow/scripts/eco.tcl > $(ECO_CLOSE)/eco.log 2>&1 \
		|| { tail -20 $(ECO_CLOSE)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_CLOSE)/eco.log
	@if grep -q "^eco: no wire to change" $(ECO_CLOSE)/eco.log; then \
		HERON_ECO_IN=$(ECO_ROUTE_FINAL_ODB) HERON_ECO_SWAPS=$(ECO_CLOSE)/swaps.txt HERON_ECO_OUT=$(ECO_CLOSED_ODB) \
			openroad -python -exit flow/scripts/eco_apply.py > $(ECO_CLOSE)/eco_apply.log 2>&1 \
			|| { tail -20 $(ECO_CLOSE)/eco_apply.log; exit 1; }; \
		grep "^eco apply:" $(ECO_CLOSE)/eco_apply.log; \
		$(ECO_CLOSE_ENV) HERON_ECO_JUDGE=1 HERON_ECO_IN=$(ECO_CLOSED_ODB) HERON_ECO_OUT=$(ECO_CLOSED_ODB) \
			openroad -no_init -threads $(or $(NUM_CORES),8) -exit flow/scripts/eco.tcl > $(ECO_CLOSE)/judge.log 2>&1 \
			|| { tail -20 $(ECO_CLOSE)/judge.log; exit 1; }; \
		grep "^eco:" $(ECO_CLOSE)/judge.log; \
	elif grep -q "^eco: unchanged" $(ECO_CLOSE)/eco.log; then \
		cp $(ECO_ROUTE_FINAL_ODB) $(ECO_CLOSED_ODB); \
	else \
		echo "eco-close: the repair needs new cells or wires, which this target does not route"; exit 1; \
	fi
	@touch $@

# Fill, final report and GDS by the flow's own steps, in a flow variant of the ECO's own
FULL_SCALE_FLOW := build/eco/flow
FULL_SCALE_RESULTS := $(FULL_SCALE_FLOW)/results/asap7/heron_cec/full_scale
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FULL_SCALE_FLOW)) NUM_CORES=$(or $(NUM_CORES),8) \
	'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*' 'HERON_RTL=$(ECO_RTL)' \
	HERON_FLOORPLAN=$(abspath $(FULL_SCALE_FLOW)/floorplan) 'CORNERS=slow fast' FLOW_VARIANT=full_scale

FULL_SCALE_ODB := $(FULL_SCALE_RESULTS)/6_final.odb

# Chain lengths after the splices, from the placement log, for the scan shift simulation
ECO_SCAN_LENGTHS = $(shell awk '/^eco scan: chain [0-9]+ holds/ { n[$$4] = $$6 } /^eco scan: chain [0-9]+ gains/ { n[$$4] += $$6 } \
	END { for (c in n) printf "+chain%d=%d ", c, n[c] }' $(dir $(ECO_PLACED_ODB))/place.log)

.PHONY: eco-final

ECO_FINAL_KEY := $(call eco_hash,<(echo $(ECO_CLOSE_KEY)) $(ECO_DIR)/escape_names.py)

eco-final: $(ECO_STEPS)/final-$(ECO_FINAL_KEY)

$(ECO_STEPS)/final-$(ECO_FINAL_KEY): $(ECO_STEPS)/close-$(ECO_CLOSE_KEY)
	@rm -f $(ECO_STEPS)/final-* && rm -rf $(FULL_SCALE_FLOW) && mkdir -p $(FULL_SCALE_RESULTS)
	openroad -no_init -threads 1 -python -exit $(ECO_DIR)/escape_names.py --in $(ECO_CLOSED_ODB) \
		--out $(FULL_SCALE_RESULTS)/5_route.odb > $(FULL_SCALE_FLOW)/escape_names.log 2>&1 \
		|| { tail -5 $(FULL_SCALE_FLOW)/escape_names.log; exit 1; }
	@grep "^escape names:" $(FULL_SCALE_FLOW)/escape_names.log
	cp $(dir $(ECO_START_ODB))/../base/5_route.sdc $(FULL_SCALE_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(FULL_SCALE_FLOW)/final.log 2>&1 \
		|| { tail -20 $(FULL_SCALE_FLOW)/final.log; exit 1; }
	@test -s $(FULL_SCALE_RESULTS)/6_final.gds || { echo "eco-final: no GDS written"; exit 1; }
	@sha1sum $(FULL_SCALE_RESULTS)/6_final.odb | sed 's/^/eco-final: /'
	@touch $@

# The README's picture of release 1.1: macros, cells by unit with the ECO's cells in a colour of their own, and the
# clock spine, drawn from the final database
ECO_IMAGE := build/eco/heron_cec.png

.PHONY: eco-image

eco-image: $(ECO_STEPS)/final-$(ECO_FINAL_KEY)
	HERON_ODB=$(FULL_SCALE_ODB) HERON_IMAGE=$(ECO_IMAGE) HERON_SPINE=1 HERON_RESOLUTION=0.36 HERON_ECO_PREFIX=eco_ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/layout_image.tcl > build/eco/image.log 2>&1 \
		|| { tail -20 build/eco/image.log; exit 1; }
	@test -s $(ECO_IMAGE) || { echo "eco-image: no picture written"; exit 1; }
	@grep "^image:" build/eco/image.log

# A listed miss: a register reset at offset 0 of a sequence-store write rewrites sequence word 0, in release 1.0.2's
# RTL and in 1.1's, where the interface keeps the store's contents. The check stays out of tb.patch until the RTL
# is fixed; this target shows that it still fails, and fails itself once the check passes.
ECO_MISS := build/eco/known_miss

.PHONY: eco-known-miss

eco-known-miss: $(ECO_SOURCES_STAMP)
	@rm -rf $(ECO_MISS) && cp -r $(ECO_SRC) $(ECO_MISS)
	patch -d $(ECO_MISS) -p1 --batch --fuzz=0 < $(ECO_DIR)/tb_word0_check.patch
	-cd $(ECO_MISS) && $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_RUNS=reset BENCH_START_SEEDS= > bench.log 2>&1
	@if grep -q "changed word 0" $(ECO_MISS)/build/bench/reset.log; then \
		grep -m 1 "changed word 0" $(ECO_MISS)/build/bench/reset.log | sed 's/^/eco-known-miss: still fails: /'; \
	else \
		echo "eco-known-miss: the word-0 check no longer fails ($(ECO_MISS)/build/bench/reset.log)"; exit 1; \
	fi
