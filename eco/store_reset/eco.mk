# Heron-CEC release 1.2 sources and layout

ifndef ECO_FINAL_KEY
$(error eco/store_reset/eco.mk builds on release 1.1's final database: include eco/full_scale/eco.mk first)
endif

ECO2_DIR     := eco/store_reset
ECO2_SRC     := build/eco2/src
ECO2_STAMPS  := build/eco2/stamps
ECO2_PATCHES := $(ECO2_DIR)/rtl.patch $(wildcard $(ECO2_DIR)/tb.patch)

# Release 1.1's patched copy, then the 1.2 patches, keyed on both
ECO2_SOURCES_KEY := $(shell { echo $(ECO_SOURCES_KEY) $(ECO2_PATCHES); cat $(ECO2_PATCHES); } | sha256sum | cut -c1-16)
ECO2_SOURCES_STAMP := $(ECO2_STAMPS)/sources-$(ECO2_SOURCES_KEY)

# A stamp stands only while the copy does
$(if $(wildcard $(ECO2_SRC)/design.json),,$(shell rm -f $(ECO2_STAMPS)/sources-*))

.PHONY: eco2-sources eco2-design

eco2-sources: $(ECO2_SOURCES_STAMP)

$(ECO2_SOURCES_STAMP): $(ECO_SOURCES_STAMP)
	@echo "eco2-sources: key $(ECO2_SOURCES_KEY)"
	@rm -rf $(ECO2_SRC) $(ECO2_STAMPS)
	@mkdir -p $(ECO2_SRC) $(ECO2_STAMPS)
	@echo "eco2-sources: copying $(ECO_TREES) from $(ECO_SRC) into $(ECO2_SRC)"
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		echo "eco2-sources: applying $$patch"; \
		patch -d $(ECO2_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO2_STAMPS)/patch.log 2>&1 || { \
			sed 's/^/    /' $(ECO2_STAMPS)/patch.log; \
			echo "eco2-sources: $$patch does not apply to release 1.1's sources"; \
			rm -rf $(ECO2_SRC); exit 1; }; \
		sed 's/^/    /' $(ECO2_STAMPS)/patch.log; \
	done
	@touch $@
	@echo "eco2-sources: $(ECO2_SRC) ready"

# The 1.2 design's description for sign-off
ECO2_DESIGN := $(ECO2_SRC)/heron_cec_eco2.json

eco2-design: $(ECO2_SOURCES_STAMP)
	@python3 -c "import json; d = json.load(open('$(ECO2_SRC)/design.json')); \
		d['files'] = ['$(ECO2_SRC)/' + f for f in d['files']]; \
		d['bench']['files'] = ['$(ECO2_SRC)/' + f for f in d['bench']['files']]; \
		json.dump(d, open('$(ECO2_DESIGN)', 'w'), indent=2)"
	@echo "eco2-design: $(ECO2_DESIGN)"

# The whole 1.2 RTL synthesized with the start release's settings, for sign-off's equiv
ECO2_RESYNTH := build/eco2/resynth
ECO2_RTL = $(addprefix $(abspath $(ECO2_SRC))/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))"))

.PHONY: eco2-resynth

eco2-resynth: $(ECO2_SOURCES_STAMP)
	$(MAKE) --no-print-directory -C flow synth WORK=$(abspath $(ECO2_RESYNTH)) 'RTL=$(ECO2_RTL)' NUM_CORES=$(or $(NUM_CORES),8)
	@test -s $(ECO2_RESYNTH)/results/asap7/heron_cec/base/1_2_yosys.v || { echo "eco2-resynth: no netlist"; exit 1; }

# Each layout step is keyed on its inputs, the start database by the key of 1.1's final step
ECO2_START_ODB := $(FULL_SCALE_ODB)
ECO2_STEPS := build/eco2/steps
ECO2_NETLIST_ODB := build/eco2/netlist/eco2_netlist.odb
ECO2_NETLIST_KEY := $(call eco_hash,<(echo $(ECO_FINAL_KEY)) $(ECO2_DIR)/netlist_change.py)

.PHONY: eco2-netlist eco2-place eco2-route eco2-route-fix eco2-close eco2-final eco2-image

eco2-netlist: $(ECO2_STEPS)/netlist-$(ECO2_NETLIST_KEY)

$(ECO2_STEPS)/netlist-$(ECO2_NETLIST_KEY): $(ECO_STEPS)/final-$(ECO_FINAL_KEY)
	@rm -f $(ECO2_STEPS)/netlist-* && mkdir -p $(ECO2_STEPS) $(dir $(ECO2_NETLIST_ODB))
	openroad -no_init -threads 1 -python -exit $(ECO2_DIR)/netlist_change.py --start $(ECO2_START_ODB) \
		--out $(ECO2_NETLIST_ODB) > $(dir $(ECO2_NETLIST_ODB))/netlist_change.log 2>&1 \
		|| { tail -5 $(dir $(ECO2_NETLIST_ODB))/netlist_change.log; exit 1; }
	@grep "^netlist change:" $(dir $(ECO2_NETLIST_ODB))/netlist_change.log
	@touch $@

# Put the new cells on fill near their neighbours, every start cell in place
ECO2_PLACED_ODB := build/eco2/place/eco2_placed.odb
ECO2_PLACE_KEY := $(call eco_hash,<(echo $(ECO2_NETLIST_KEY) $(ECO_FILL_CELLS)) $(ECO2_DIR)/place.py)

eco2-place: $(ECO2_STEPS)/place-$(ECO2_PLACE_KEY)

$(ECO2_STEPS)/place-$(ECO2_PLACE_KEY): $(ECO2_STEPS)/netlist-$(ECO2_NETLIST_KEY)
	@rm -f $(ECO2_STEPS)/place-* && mkdir -p $(dir $(ECO2_PLACED_ODB))
	openroad -no_init -threads 1 -python -exit $(ECO2_DIR)/place.py --in $(ECO2_NETLIST_ODB) --out $(ECO2_PLACED_ODB) \
		--fill-cells '$(ECO_FILL_CELLS)' > $(dir $(ECO2_PLACED_ODB))/place.log 2>&1 \
		|| { grep -E "ERROR|FAIL|Error" $(dir $(ECO2_PLACED_ODB))/place.log | tail -5; exit 1; }
	@grep "^eco place:" $(dir $(ECO2_PLACED_ODB))/place.log
	@touch $@

# Route the changed nets in a window with every other wire held, by release 1.1's window route. The window drops
# every cell that it does not wholly hold, so a 10 um margin cut both sequence macros and let M2 run over them; a
# 40 um margin holds both.
ECO2_ROUTE := build/eco2/route
ECO2_ROUTED_ODB := $(ECO2_ROUTE)/eco_routed.odb
ECO2_ROUTE_ALSO := $(wildcard $(ECO2_DIR)/route_also.txt)
ECO2_WINDOW_ARGS := --margin 40
ECO2_ROUTE_KEY := $(call eco_hash,<(echo $(ECO2_PLACE_KEY) 4 10 $(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS) \
	$(ECO2_WINDOW_ARGS)) \
	$(addprefix $(ECO_DIR)/,route_window.py route.tcl route_rounds.sh route_copy.py) \
	<(grep "^export HERON_SPINE_DRIVERS" flow/config.mk) $(ECO2_ROUTE_ALSO))

eco2-route: $(ECO2_STEPS)/route-$(ECO2_ROUTE_KEY)

$(ECO2_STEPS)/route-$(ECO2_ROUTE_KEY): $(ECO2_STEPS)/place-$(ECO2_PLACE_KEY)
	@rm -f $(ECO2_STEPS)/route-* && rm -rf $(ECO2_ROUTE) && mkdir -p $(ECO2_ROUTE)
	HERON_ECO_LEFS="$(ECO_LEFS)" HERON_ECO_SPINE_DRIVERS="$(ECO_SPINE_DRIVERS)" HERON_ECO_ALSO="$(ECO2_ROUTE_ALSO)" \
		HERON_ECO_WINDOW_ARGS="$(ECO2_WINDOW_ARGS)" $(ECO_DIR)/route_rounds.sh $(ECO2_START_ODB) $(ECO2_PLACED_ODB) $(ECO2_ROUTE) \
		$(or $(NUM_CORES),8) 4 10 $(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS)
	@touch $@

# A second pass for the nets that eco/store_reset/route_fix.txt lists, when it exists
ECO2_ROUTE_FIX_LIST := $(wildcard $(ECO2_DIR)/route_fix.txt)
ECO2_ROUTE_FIX := build/eco2/route_fix
ECO2_ROUTE_FIX_KEY := $(call eco_hash,<(echo $(ECO2_ROUTE_KEY)) $(ECO2_ROUTE_FIX_LIST))
ECO2_ROUTE_FINAL_ODB := $(if $(ECO2_ROUTE_FIX_LIST),$(ECO2_ROUTE_FIX)/eco_routed.odb,$(ECO2_ROUTED_ODB))

eco2-route-fix: $(ECO2_STEPS)/route_fix-$(ECO2_ROUTE_FIX_KEY)

$(ECO2_STEPS)/route_fix-$(ECO2_ROUTE_FIX_KEY): $(ECO2_STEPS)/route-$(ECO2_ROUTE_KEY)
	@rm -f $(ECO2_STEPS)/route_fix-* && rm -rf $(ECO2_ROUTE_FIX) && mkdir -p $(ECO2_ROUTE_FIX)
	$(if $(ECO2_ROUTE_FIX_LIST),HERON_ECO_LEFS="$(ECO_LEFS)" HERON_ECO_SPINE_DRIVERS="$(ECO_SPINE_DRIVERS)" \
		HERON_ECO_ALSO="$(ECO2_ROUTE_FIX_LIST)" HERON_ECO_WINDOW_ARGS=--only-listed \
		$(ECO_DIR)/route_rounds.sh $(ECO2_START_ODB) $(ECO2_ROUTED_ODB) $(ECO2_ROUTE_FIX) \
		$(or $(NUM_CORES),8) 4 10 $(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS),@echo "eco2-route-fix: no list, nothing to do")
	@touch $@

# Each new net of the netlist change with a nonzero capacitance in an extraction, through the SPEF's name map
ECO2_NEW_NETS = $$(sed -n 's/^netlist change: new net //p' $(dir $(ECO2_NETLIST_ODB))/netlist_change.log)
eco2_extracted = nets="$(ECO2_NEW_NETS)"; test -n "$$nets" || { echo "eco2: no new net in the netlist change's log"; exit 1; }; \
	for net in $$nets; do \
		awk -v net=$$net '$$2 == net && $$1 ~ /^\*[0-9]+$$/ { id = $$1 } \
			$$1 == "*D_NET" && ($$2 == id || $$2 == net) { print "eco2: " net " extracted, " $$3 " pF in $(1)"; found = $$3 > 0 } \
			END { exit !found }' $(1) || { echo "eco2: $$net has no wire in $(1)"; exit 1; }; \
	done

.PHONY: eco2-extracted-selftest

# Release 1.1's closure extraction has none of 1.2's nets, so the check must fail on it
eco2-extracted-selftest: $(ECO2_STEPS)/netlist-$(ECO2_NETLIST_KEY)
	@if ( $(call eco2_extracted,$(ECO_CLOSE)/eco.spef) ); then \
		echo "eco2-extracted-selftest: release 1.1's extraction passed, which it must not"; exit 1; \
	else \
		echo "eco2-extracted-selftest: release 1.1's extraction failed, as it must"; \
	fi

# Closure by the flow's routed-database ECO, threshold-voltage swaps only, judged on its own extraction. The new
# cells' and nets' names have no brackets, so that extraction names them as the database does; the step shows
# their wire in it.
ECO2_CLOSE := build/eco2/close
ECO2_CLOSE_ENV = HERON_SDC=$(abspath flow/constraints/heron_cec_func.sdc) HERON_ECO_SPEF=$(ECO2_CLOSE)/eco.spef \
	HERON_ECO_DRC=$(ECO2_CLOSE)/eco_drc.rpt HERON_ECO_SWAPS=$(ECO2_CLOSE)/swaps.txt \
	HERON_ECO_SLEW_LIMIT=$(call eco_config_value,HERON_ECO_SLEW_LIMIT) \
	HERON_ECO_HOLD_MARGIN=$(call eco_config_value,HERON_ECO_HOLD_MARGIN) \
	HERON_ECO_SETUP_MARGIN=$(call eco_config_value,HERON_ECO_SETUP_MARGIN) \
	HERON_ECO_ADD_CELLS=0 HERON_ECO_ROUTE_ITERATIONS=$(call eco_config_value,HERON_ECO_ROUTE_ITERATIONS)
ECO2_CLOSED_ODB := $(ECO2_CLOSE)/5_route.odb
ECO2_CLOSE_KEY := $(call eco_hash,<(echo $(ECO2_ROUTE_FIX_KEY)) flow/scripts/eco.tcl flow/scripts/eco_apply.py \
	flow/constraints/heron_cec_func.sdc <(grep "^export HERON_ECO_" flow/config.mk))

eco2-close: $(ECO2_STEPS)/close-$(ECO2_CLOSE_KEY)

$(ECO2_STEPS)/close-$(ECO2_CLOSE_KEY): $(ECO2_STEPS)/route_fix-$(ECO2_ROUTE_FIX_KEY)
	@rm -f $(ECO2_STEPS)/close-* && rm -rf $(ECO2_CLOSE) && mkdir -p $(ECO2_CLOSE)
	$(ECO2_CLOSE_ENV) HERON_ECO_IN=$(ECO2_ROUTE_FINAL_ODB) HERON_ECO_OUT=$(ECO2_CLOSED_ODB) \
		openroad -no_init -threads $(or $(NUM_CORES),8) -exit flow/scripts/eco.tcl > $(ECO2_CLOSE)/eco.log 2>&1 \
		|| { tail -20 $(ECO2_CLOSE)/eco.log; exit 1; }
	@grep "^eco:" $(ECO2_CLOSE)/eco.log
	@$(call eco2_extracted,$(ECO2_CLOSE)/eco.spef)
	@if grep -q "^eco: no wire to change" $(ECO2_CLOSE)/eco.log; then \
		HERON_ECO_IN=$(ECO2_ROUTE_FINAL_ODB) HERON_ECO_SWAPS=$(ECO2_CLOSE)/swaps.txt HERON_ECO_OUT=$(ECO2_CLOSED_ODB) \
			openroad -python -exit flow/scripts/eco_apply.py > $(ECO2_CLOSE)/eco_apply.log 2>&1 \
			|| { tail -20 $(ECO2_CLOSE)/eco_apply.log; exit 1; }; \
		grep "^eco apply:" $(ECO2_CLOSE)/eco_apply.log; \
		$(ECO2_CLOSE_ENV) HERON_ECO_JUDGE=1 HERON_ECO_IN=$(ECO2_CLOSED_ODB) HERON_ECO_OUT=$(ECO2_CLOSED_ODB) \
			openroad -no_init -threads $(or $(NUM_CORES),8) -exit flow/scripts/eco.tcl > $(ECO2_CLOSE)/judge.log 2>&1 \
			|| { tail -20 $(ECO2_CLOSE)/judge.log; exit 1; }; \
		grep "^eco:" $(ECO2_CLOSE)/judge.log; \
	elif grep -q "^eco: unchanged" $(ECO2_CLOSE)/eco.log; then \
		cp $(ECO2_ROUTE_FINAL_ODB) $(ECO2_CLOSED_ODB); \
	else \
		echo "eco2-close: the repair needs new cells or wires, which this target does not route"; exit 1; \
	fi
	@touch $@

# Fill, final report and GDS by the flow's own steps, in a flow variant of release 1.2's own
STORE_RESET_FLOW := build/eco2/flow
STORE_RESET_RESULTS := $(STORE_RESET_FLOW)/results/asap7/heron_cec/store_reset
STORE_RESET_ODB := $(STORE_RESET_RESULTS)/6_final.odb
ECO2_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(STORE_RESET_FLOW)) NUM_CORES=$(or $(NUM_CORES),8) \
	'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*' 'HERON_RTL=$(ECO2_RTL)' \
	HERON_FLOORPLAN=$(abspath $(STORE_RESET_FLOW)/floorplan) 'CORNERS=slow fast' FLOW_VARIANT=store_reset

ECO2_FINAL_KEY := $(call eco_hash,<(echo $(ECO2_CLOSE_KEY)) $(ECO_DIR)/escape_names.py)

eco2-final: $(ECO2_STEPS)/final-$(ECO2_FINAL_KEY)

# Copy the closed database through release 1.1's name escaping, which must find nothing of 1.2's to rename
$(ECO2_STEPS)/final-$(ECO2_FINAL_KEY): $(ECO2_STEPS)/close-$(ECO2_CLOSE_KEY)
	@rm -f $(ECO2_STEPS)/final-* && rm -rf $(STORE_RESET_FLOW) && mkdir -p $(STORE_RESET_RESULTS)
	openroad -no_init -threads 1 -python -exit $(ECO_DIR)/escape_names.py --prefix eco2_ --in $(ECO2_CLOSED_ODB) \
		--out $(STORE_RESET_RESULTS)/5_route.odb > $(STORE_RESET_FLOW)/escape_names.log 2>&1 \
		|| { tail -5 $(STORE_RESET_FLOW)/escape_names.log; exit 1; }
	@grep "^escape names:" $(STORE_RESET_FLOW)/escape_names.log
	@grep -q "^escape names: 0 instances and 0 nets renamed" $(STORE_RESET_FLOW)/escape_names.log \
		|| { echo "eco2-final: a 1.2 name has a bare bracket"; exit 1; }
	cp $(dir $(ECO_START_ODB))/../base/5_route.sdc $(STORE_RESET_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(STORE_RESET_FLOW)/final.log 2>&1 \
		|| { tail -20 $(STORE_RESET_FLOW)/final.log; exit 1; }
	@test -s $(STORE_RESET_RESULTS)/6_final.gds || { echo "eco2-final: no GDS written"; exit 1; }
	@sha1sum $(STORE_RESET_ODB) | sed 's/^/eco2-final: /'
	@touch $@

# The README's pictures of release 1.2: the whole die, and the new cells' corner of it (x 108 to 140 um, y 104 to
# 116 um) with the new nets' wires, the ECO's cells in a colour of their own
ECO2_IMAGE := build/eco2/heron_cec.png
ECO2_DETAIL := build/eco2/heron_cec_detail.png

eco2-image: $(ECO2_STEPS)/final-$(ECO2_FINAL_KEY)
	HERON_ODB=$(STORE_RESET_ODB) HERON_IMAGE=$(ECO2_IMAGE) HERON_SPINE=1 HERON_RESOLUTION=0.36 HERON_ECO_PREFIX=eco2_ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/layout_image.tcl > build/eco2/image.log 2>&1 \
		|| { tail -20 build/eco2/image.log; exit 1; }
	@test -s $(ECO2_IMAGE) || { echo "eco2-image: no picture written"; exit 1; }
	@grep "^image:" build/eco2/image.log
	HERON_ODB=$(STORE_RESET_ODB) HERON_IMAGE=$(ECO2_DETAIL) HERON_AREA="108 104 140 116" HERON_RESOLUTION=0.04 \
		HERON_ECO_PREFIX=eco2_ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(ECO2_DIR)/detail_image.tcl \
		> build/eco2/image_detail.log 2>&1 || { tail -20 build/eco2/image_detail.log; exit 1; }
	@test -s $(ECO2_DETAIL) || { echo "eco2-image: no detail picture written"; exit 1; }
	@grep "^image:" build/eco2/image_detail.log

# Store cuts: the register block, the store port, the descrambler and the reset registers of the 1.2 RTL, wired as
# the top level wires them, with register, core and both resets at every clk offset of a store write and read,
# idle and beside a running symbol. The whole store is compared after each cut, and every row of the plan's table
# must be met.
ECO2_CUTS := build/eco2/store_cuts
ECO2_CUTS_FILES = $(addprefix $(1)/rtl/,heron_reset_register.sv heron_clock_gate.sv heron_sram_256x64.sv \
	heron_sequence.sv heron_descrambler.sv heron_regs.sv) $(1)/tb/fakeram_256x64.v $(1)/tb/ICGx1_ASAP7_75t_R.v \
	$(ECO2_DIR)/store_cuts_tb.sv
eco2_store_cuts = rm -rf $(2) && mkdir -p $(2) && echo "store cuts: building $(2)" \
	&& verilator --binary --timing -Wno-fatal --top-module store_cuts_tb -j 4 --threads 1 --x-assign unique \
		--x-initial unique $(3) --Mdir $(2)/obj $(call ECO2_CUTS_FILES,$(1)) > $(2)/build.log 2>&1 \
	&& { $(2)/obj/Vstore_cuts_tb +verilator+seed+5 > $(2)/run.log 2>&1; status=$$?; \
		grep -E "^(kind|port at E|[0-9]+ (cut|descrambler)|RESULT|FAIL)" $(2)/run.log | head -40; exit $$status; }

.PHONY: eco2-store-cuts eco2-store-cuts-selftest

eco2-store-cuts: $(ECO2_SOURCES_STAMP)
	@$(call eco2_store_cuts,$(ECO2_SRC),$(ECO2_CUTS)/release)

# Release 1.1's write in the port's reset cycle, and a fix that only keeps MERGE from entering STORE once the first
# reset flop is high, must both fail
eco2-store-cuts-selftest: $(ECO2_SOURCES_STAMP)
	@for fault in store_write_in_reset store_merge_hold; do \
		rm -rf $(ECO2_CUTS)/$$fault && mkdir -p $(ECO2_CUTS)/$$fault && cp -r $(ECO2_SRC) $(ECO2_CUTS)/$$fault/src \
			&& patch -d $(ECO2_CUTS)/$$fault/src -p4 --batch --fuzz=0 < tests/cases/faults/$$fault.patch > /dev/null \
			|| { echo "store cuts selftest: tests/cases/faults/$$fault.patch does not apply"; exit 1; }; \
		define=; if [ $$fault = store_merge_hold ]; then define=+define+WRONG_FIX; fi; \
		if ( $(call eco2_store_cuts,$(ECO2_CUTS)/$$fault/src,$(ECO2_CUTS)/$$fault/run,$$define) ) > $(ECO2_CUTS)/$$fault/result.txt; then \
			echo "store cuts selftest: $$fault passed, which it must not"; exit 1; \
		fi; \
		grep -q "RESULT FAIL" $(ECO2_CUTS)/$$fault/run/run.log \
			|| { echo "store cuts selftest: $$fault stopped before its result"; exit 1; }; \
		echo "store cuts selftest: $$fault failed, as it must: $$(grep -m1 -E '^[0-9]+ cut' $(ECO2_CUTS)/$$fault/run/run.log)"; \
	done
