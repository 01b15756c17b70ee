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
