# Heron-CEC release 1.1 sources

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
ECO_SYNTH_KEY := $(shell cat $(ECO_DIR)/hookup.sv $(ECO_DIR)/eco_top.sv | sha256sum | cut -c1-16)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/synth-$(ECO_SOURCES_KEY)-$(ECO_SYNTH_KEY)

$(ECO_SYNTH)/synth-$(ECO_SOURCES_KEY)-$(ECO_SYNTH_KEY): $(ECO_SOURCES_STAMP)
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

.PHONY: eco-netlist

eco-netlist: eco-synth
	@test -s $(ECO_START_ODB) || { echo "eco-netlist: $(ECO_START_ODB) is missing; run make -C flow eco first"; exit 1; }
	@mkdir -p $(dir $(ECO_NETLIST_ODB))
	openroad -no_init -threads 1 -python -exit eco/full_scale/netlist_change.py --start $(ECO_START_ODB) \
		--logic $(ECO_SYNTH)/results/asap7/heron_full_scale_eco/base/1_synth.odb --out $(ECO_NETLIST_ODB) \
		> $(dir $(ECO_NETLIST_ODB))/netlist_change.log 2>&1 || { tail -5 $(dir $(ECO_NETLIST_ODB))/netlist_change.log; exit 1; }
	@grep "^netlist change:" $(dir $(ECO_NETLIST_ODB))/netlist_change.log

# Place the new cells with every start cell locked, hang the flops on clock leaves and splice them into the chains
ECO_PLACED_ODB := build/eco/place/eco_placed.odb
ECO_FILL_CELLS := $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(foreach vt,L R SL,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco-place

eco-place: eco-netlist
	@mkdir -p $(dir $(ECO_PLACED_ODB))
	HERON_ECO_NETLIST=$(ECO_NETLIST_ODB) HERON_ECO_PLACED=$(ECO_PLACED_ODB) HERON_ECO_LEAF_LIMIT=4 \
		FILL_CELLS='$(ECO_FILL_CELLS)' openroad -no_init -threads 8 -exit eco/full_scale/place.tcl \
		> $(dir $(ECO_PLACED_ODB))/place.log 2>&1 || { grep -E "ERROR|Failure" $(dir $(ECO_PLACED_ODB))/place.log | tail -5; exit 1; }
	@grep -E "^eco (place|clock|scan): [^e]" $(dir $(ECO_PLACED_ODB))/place.log

# Route the changed nets alone: cut a scratch window in which every other net is held as a special net, route it,
# and copy the changed nets' wires into the placed database
ECO_ROUTE := build/eco/route
ECO_ROUTED_ODB := $(ECO_ROUTE)/eco_routed.odb
ECO_LEFS = $(shell for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do \
	$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=/tmp print-$$name \
	| sed -n "s/^$$name: //p"; done)

.PHONY: eco-route

eco-route:
	@test -s $(ECO_PLACED_ODB) || { echo "eco-route: $(ECO_PLACED_ODB) is missing; run eco-place first"; exit 1; }
	@rm -rf $(ECO_ROUTE) && mkdir -p $(ECO_ROUTE)
	HERON_ECO_LEFS="$(ECO_LEFS)" $(ECO_DIR)/route_rounds.sh $(ECO_START_ODB) $(ECO_PLACED_ODB) $(ECO_ROUTE) $(or $(NUM_CORES),8) 4 10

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
config_value = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' flow/config.mk)
ECO_CLOSE_ENV = HERON_SDC=$(abspath flow/constraints/heron_cec_func.sdc) HERON_ECO_SPEF=$(ECO_CLOSE)/eco.spef \
	HERON_ECO_DRC=$(ECO_CLOSE)/eco_drc.rpt HERON_ECO_SWAPS=$(ECO_CLOSE)/swaps.txt \
	HERON_ECO_SLEW_LIMIT=$(call config_value,HERON_ECO_SLEW_LIMIT) \
	HERON_ECO_HOLD_MARGIN=$(call config_value,HERON_ECO_HOLD_MARGIN) \
	HERON_ECO_SETUP_MARGIN=$(call config_value,HERON_ECO_SETUP_MARGIN) \
	HERON_ECO_ADD_CELLS=0 HERON_ECO_ROUTE_ITERATIONS=$(call config_value,HERON_ECO_ROUTE_ITERATIONS)
ECO_CLOSED_ODB := $(ECO_CLOSE)/5_route.odb

.PHONY: eco-close

eco-close:
	@test -s $(ECO_ROUTED_ODB) || { echo "eco-close: $(ECO_ROUTED_ODB) is missing; run eco-route first"; exit 1; }
	@rm -rf $(ECO_CLOSE) && mkdir -p $(ECO_CLOSE)
	$(ECO_CLOSE_ENV) HERON_ECO_IN=$(ECO_ROUTED_ODB) HERON_ECO_OUT=$(ECO_CLOSED_ODB) \
		openroad -no_init -threads $(or $(NUM_CORES),8) -exit flow/scripts/eco.tcl > $(ECO_CLOSE)/eco.log 2>&1 \
		|| { tail -20 $(ECO_CLOSE)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_CLOSE)/eco.log
	@if grep -q "^eco: no wire to change" $(ECO_CLOSE)/eco.log; then \
		HERON_ECO_IN=$(ECO_ROUTED_ODB) HERON_ECO_SWAPS=$(ECO_CLOSE)/swaps.txt HERON_ECO_OUT=$(ECO_CLOSED_ODB) \
			openroad -python -exit flow/scripts/eco_apply.py > $(ECO_CLOSE)/eco_apply.log 2>&1 \
			|| { tail -20 $(ECO_CLOSE)/eco_apply.log; exit 1; }; \
		grep "^eco apply:" $(ECO_CLOSE)/eco_apply.log; \
		$(ECO_CLOSE_ENV) HERON_ECO_JUDGE=1 HERON_ECO_IN=$(ECO_CLOSED_ODB) HERON_ECO_OUT=$(ECO_CLOSED_ODB) \
			openroad -no_init -threads $(or $(NUM_CORES),8) -exit flow/scripts/eco.tcl > $(ECO_CLOSE)/judge.log 2>&1 \
			|| { tail -20 $(ECO_CLOSE)/judge.log; exit 1; }; \
		grep "^eco:" $(ECO_CLOSE)/judge.log; \
	elif grep -q "^eco: unchanged" $(ECO_CLOSE)/eco.log; then \
		cp $(ECO_ROUTED_ODB) $(ECO_CLOSED_ODB); \
	else \
		echo "eco-close: the repair needs new cells or wires, which this target does not route"; exit 1; \
	fi

# Fill, final report and GDS by the flow's own steps, in a flow variant of the ECO's own
ECO_FLOW := build/eco/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/heron_cec/full_scale
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ECO_FLOW)) NUM_CORES=$(or $(NUM_CORES),8) \
	'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*' 'HERON_RTL=$(ECO_RTL)' \
	HERON_FLOORPLAN=$(abspath $(ECO_FLOW)/floorplan) 'CORNERS=slow fast' FLOW_VARIANT=full_scale

.PHONY: eco-final

eco-final:
	@test -s $(ECO_CLOSED_ODB) || { echo "eco-final: $(ECO_CLOSED_ODB) is missing; run eco-close first"; exit 1; }
	@rm -rf $(ECO_FLOW) && mkdir -p $(ECO_RESULTS)
	cp $(ECO_CLOSED_ODB) $(ECO_RESULTS)/5_route.odb
	cp $(dir $(ECO_START_ODB))/../base/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_FLOW)/final.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/final.log; exit 1; }
	@test -s $(ECO_RESULTS)/6_final.gds || { echo "eco-final: no GDS written"; exit 1; }
	@sha1sum $(ECO_RESULTS)/6_final.odb | sed 's/^/eco-final: /'

# Views and the project's own checks on the ECO's final database, through the main Makefile's targets with its
# database, views folder, configuration, chain lengths and RTL in place of the start release's
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_VIEWS := build/eco/views
ECO_SCAN_LENGTHS = $(shell awk '/^eco scan: chain [0-9]+ holds/ { n[$$4] = $$6 } /^eco scan: chain [0-9]+ gains/ { n[$$4] += $$6 } \
	END { for (c in n) printf "+chain%d=%d ", c, n[c] }' $(dir $(ECO_PLACED_ODB))/place.log)
ECO_MAKE = $(MAKE) --no-print-directory -f Makefile FINAL_ODB=$(ECO_FINAL_ODB) ECO_RESULTS=$(ECO_RESULTS) \
	VIEWS=$(ECO_VIEWS) VIEWS_SELFTEST=build/eco/views_selftest CONFIG=signoff/heron_cec_eco.toml \
	SPINE_ODB=$(ECO_FINAL_ODB) SCAN_BUILD=build/eco/scan FOUR_STATE_BUILD=build/eco/four_state 'BENCH_RTL=$(ECO_RTL)' \
	'scan_lengths=$(ECO_SCAN_LENGTHS)' \
	'VIEWS_BUILT=make -f eco/full_scale/eco.mk eco-views on the FULL_SCALE ECO'"'"'s final database, sha1 $$(sha1sum $(ECO_FINAL_ODB) | cut -c1-20)'
ECO_CHECKS := check-final-floorplan check-final-clock-tree check-final-central-network check-final-scan four-state \
	check-views check-spine

.PHONY: eco-views eco-checks

eco-views:
	@test -s $(ECO_FINAL_ODB) || { echo "eco-views: $(ECO_FINAL_ODB) is missing; run eco-final first"; exit 1; }
	@rm -rf $(ECO_VIEWS)
	$(ECO_MAKE) views

eco-checks:
	@test -s $(ECO_FINAL_ODB) || { echo "eco-checks: $(ECO_FINAL_ODB) is missing; run eco-final first"; exit 1; }
	@test -n "$(ECO_SCAN_LENGTHS)" || { echo "eco-checks: no chain lengths in the placement log"; exit 1; }
	@failed=""; \
	for check in $(ECO_CHECKS); do \
		echo "eco checks: $$check"; \
		$(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks: FAILED$$failed"; exit 1; fi; \
	echo "eco checks: all passed"
