# Start release bench on a gate netlist

SHELL := /bin/bash
PYTHON ?= python3

# Settings
START_BENCH_NETLIST        ?=
START_BENCH_OUT            ?=
START_BENCH_EXPECT         ?=
START_BENCH_REQUIRE_SEEN   ?= yes
START_BENCH_JOBS           ?= 4
START_BENCH_TIMEOUT        ?= 3600
START_BENCH_SEED           ?= 1
START_BENCH_PERIOD_NS      ?= 0.889

# Every output goes under START_BENCH_OUT, and its runs folder is emptied before each run, so it must be given.
ifeq ($(strip $(START_BENCH_OUT)),)
$(error start bench: START_BENCH_OUT is not set)
endif

# Fixed inputs and folders
START_BENCH_SELF       := $(lastword $(MAKEFILE_LIST))
START_BENCH_JUDGE      := eco/full_scale/start_bench_judge.py
START_BENCH_SOURCE     := tb/heron_cec_tb.sv
START_BENCH_MACROS     := tb/fakeram7_256x256.v tb/fakeram_256x64.v
START_BENCH_CLOCK_GATE := tb/ICGx1_ASAP7_75t_R.v
START_BENCH_LIBS = $(filter-out %250407.lib.gz,\
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)))
START_BENCH_BUILD      := $(START_BENCH_OUT)/build
START_BENCH_MODELS     := $(START_BENCH_OUT)/models
START_BENCH_RUNS       := $(START_BENCH_OUT)/runs
START_BENCH_TB         := $(START_BENCH_BUILD)/heron_cec_tb.sv
START_BENCH_BINARY     := $(START_BENCH_BUILD)/obj/Vheron_cec_tb
START_BENCH_FLAGS      := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	--x-assign unique --x-initial unique --top-module heron_cec_tb -j $(START_BENCH_JOBS) --threads 1

# Test names from design.json. An entry that is not +test=NAME comes through marked with "!", and the input check
# refuses it.
START_BENCH_TESTS := $(shell $(PYTHON) -c "import json; entries = json.load(open('design.json'))['bench']['plusargs']; \
	print(' '.join(p[6:] if p.startswith('+test=') else '!' + p for p in entries))")

START_BENCH_VERDICT = $(PYTHON) $(START_BENCH_JUDGE) --runs $(START_BENCH_RUNS) --expect $(START_BENCH_EXPECT) \
	--tests $(START_BENCH_TESTS) --require-seen $(START_BENCH_REQUIRE_SEEN)

.PHONY: start-bench start-bench-inputs start-bench-build start-bench-runs start-bench-judge

# Runs and verdict
start-bench: start-bench-runs
	@$(START_BENCH_VERDICT) | tee $(START_BENCH_OUT)/verdict.txt; exit $${PIPESTATUS[0]}

# Verdict on the runs in place
start-bench-judge:
	@test -n "$(START_BENCH_EXPECT)" -a -r "$(START_BENCH_EXPECT)" \
		|| { echo "start bench: expect file '$(START_BENCH_EXPECT)' is not given or not readable"; exit 1; }
	@$(START_BENCH_VERDICT)

# Input and tool checks
start-bench-inputs:
	@test -n "$(START_BENCH_NETLIST)" || { echo "start bench: START_BENCH_NETLIST is not set"; exit 1; }
	@test -f "$(START_BENCH_NETLIST)" -a -s "$(START_BENCH_NETLIST)" \
		|| { echo "start bench: netlist $(START_BENCH_NETLIST) is missing or empty"; exit 1; }
	@test -n "$(START_BENCH_EXPECT)" -a -r "$(START_BENCH_EXPECT)" \
		|| { echo "start bench: expect file '$(START_BENCH_EXPECT)' is not given or not readable"; exit 1; }
	@for tool in verilator yosys timeout sha256sum $(PYTHON); do \
		command -v $$tool > /dev/null || { echo "start bench: $$tool is not on the PATH"; exit 1; }; \
	done
	@test -n "$(START_BENCH_LIBS)" || { echo "start bench: no SS Liberty files under FLOW_HOME '$(FLOW_HOME)'"; exit 1; }
	@test -d tests/cases || { echo "start bench: run from the checkout's top, where tests/cases is"; exit 1; }
	@test -n "$(START_BENCH_TESTS)" || { echo "start bench: no tests read from design.json"; exit 1; }
	@for test in $(START_BENCH_TESTS); do \
		[[ $$test =~ ^[A-Za-z0-9_]+$$ ]] \
			|| { echo "start bench: design.json plusarg '$${test#!}' is not +test=NAME"; exit 1; }; \
	done
# Rules, read before the build
	@$(PYTHON) $(START_BENCH_JUDGE) --expect $(START_BENCH_EXPECT) --tests $(START_BENCH_TESTS) \
		--require-seen $(START_BENCH_REQUIRE_SEEN) --check-expect
	@echo "start bench: $(words $(START_BENCH_TESTS)) tests from design.json: $(START_BENCH_TESTS)"

# Netlist copy without fill
start-bench-build: start-bench-inputs
	@mkdir -p $(START_BENCH_BUILD) $(START_BENCH_MODELS)
	@echo "start bench: netlist $(START_BENCH_NETLIST), sha256 $$(sha256sum < $(START_BENCH_NETLIST) | cut -c1-16)"
	@grep -vE "^ *(TAPCELL|FILLER|DECAP)" $(START_BENCH_NETLIST) > $(START_BENCH_BUILD)/netlist.v
	@dropped=$$(( $$(wc -l < $(START_BENCH_NETLIST)) - $$(wc -l < $(START_BENCH_BUILD)/netlist.v) )); \
		echo "start bench: $$dropped tap, fill and decap lines dropped"
	@grep -q "^module heron_cec *(" $(START_BENCH_BUILD)/netlist.v \
		|| { echo "start bench: $(START_BENCH_NETLIST) has no module heron_cec"; exit 1; }

# Bench copy
# The copy goes on past a failed step check and prints every error, because the unchanged bench stops a test at its
# first failed check, and the differences in the rest of the test could not be counted.
	@rm -f $(START_BENCH_TB)
	@$(PYTHON) $(START_BENCH_JUDGE) --copy-bench $(START_BENCH_SOURCE) $(START_BENCH_TB)

# Cell models
	@key=$$({ echo $(START_BENCH_LIBS); yosys -V; } | sha256sum | cut -c1-16); \
	if [ "$$(cat $(START_BENCH_MODELS)/key 2>/dev/null)" != "$$key" ] || [ ! -s $(START_BENCH_MODELS)/cells.v ]; then \
		echo "start bench: cell models from $(words $(START_BENCH_LIBS)) Liberty files"; \
		rm -f $(START_BENCH_MODELS)/key; \
		yosys -q -p "$(foreach lib,$(START_BENCH_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) \
			write_verilog -noattr $(START_BENCH_MODELS)/cells.v" > $(START_BENCH_MODELS)/yosys.log 2>&1 \
			|| { tail -20 $(START_BENCH_MODELS)/yosys.log; exit 1; }; \
		echo $$key > $(START_BENCH_MODELS)/key; \
	fi

# The Liberty files give clock gates no function, so each variant in the netlist takes the bench's model.
	@rm -f $(START_BENCH_BUILD)/gates.v; touch $(START_BENCH_BUILD)/gates.v
	@for gate in $$(grep -oE "^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " $(START_BENCH_BUILD)/netlist.v | sort -u); do \
		sed -e "s/module ICGx1_ASAP7_75t_R\b/module $$gate/" $(START_BENCH_CLOCK_GATE) >> $(START_BENCH_BUILD)/gates.v; \
		grep -q "^module $$gate\b" $(START_BENCH_BUILD)/gates.v || { echo "start bench: no model for $$gate"; exit 1; }; \
		echo "start bench: clock gate $$gate from $(START_BENCH_CLOCK_GATE)"; \
	done

# Verilator build, kept while its key holds
	@key=$$({ echo "$(START_BENCH_FLAGS)"; verilator --version; cat $(START_BENCH_BUILD)/netlist.v \
		$(START_BENCH_MODELS)/cells.v $(START_BENCH_BUILD)/gates.v $(START_BENCH_MACROS) $(START_BENCH_TB); } \
		| sha256sum | cut -c1-16); \
	if [ "$$(cat $(START_BENCH_BUILD)/key 2>/dev/null)" = "$$key" ] && [ -x $(START_BENCH_BINARY) ]; then \
		echo "start bench: build $$key is in place"; \
	else \
		echo "start bench: building $$key with Verilator, $(START_BENCH_JOBS) jobs"; \
		rm -rf $(START_BENCH_BUILD)/obj $(START_BENCH_BUILD)/key; \
		start=$$(date +%s); \
		verilator $(START_BENCH_FLAGS) --Mdir $(START_BENCH_BUILD)/obj $(START_BENCH_MODELS)/cells.v \
			$(START_BENCH_BUILD)/gates.v $(START_BENCH_MACROS) $(START_BENCH_BUILD)/netlist.v $(START_BENCH_TB) \
			> $(START_BENCH_BUILD)/verilator.log 2>&1 || { tail -20 $(START_BENCH_BUILD)/verilator.log; exit 1; }; \
		test -x $(START_BENCH_BINARY) || { echo "start bench: Verilator wrote no binary"; exit 1; }; \
		echo $$key > $(START_BENCH_BUILD)/key; \
		echo "start bench: built in $$(( $$(date +%s) - start )) s"; \
	fi

# Every test runs afresh, so that no verdict comes from an earlier netlist.
start-bench-runs: start-bench-build
	@rm -rf $(START_BENCH_RUNS) && mkdir -p $(START_BENCH_RUNS)
	@echo "start bench: running $(words $(START_BENCH_TESTS)) tests, $(START_BENCH_JOBS) at a time," \
		"time-out $(START_BENCH_TIMEOUT) s each"
	@$(MAKE) --no-print-directory -f $(START_BENCH_SELF) -j $(START_BENCH_JOBS) \
		$(foreach test,$(START_BENCH_TESTS),$(START_BENCH_RUNS)/$(test).status)

# One test run
$(START_BENCH_RUNS)/%.status:
	@echo "start bench: test=$* started"
	@start=$$(date +%s%N); \
	timeout -k 30 $(START_BENCH_TIMEOUT) $(START_BENCH_BINARY) +verilator+quiet +verilator+rand+reset+2 \
		+verilator+seed+$(START_BENCH_SEED) +test=$* +period_ns=$(START_BENCH_PERIOD_NS) > $(START_BENCH_RUNS)/$*.log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo "$$status $$milliseconds" > $@; \
	verdict=$$(grep -aE "^BENCH (PASS|FAIL)" $(START_BENCH_RUNS)/$*.log | tail -n 1); \
	echo "start bench: test=$* ended in $$(( milliseconds / 1000 )) s, exit status $$status, $${verdict:-no verdict}"
