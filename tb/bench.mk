# Heron-CEC testbench rules

BENCH_BUILD     ?= build/bench
BENCH_PERIOD_NS ?= 0.889
BENCH_SEED      ?= 1
BENCH_JOBS      ?= 4
BENCH_RUNS      ?= workload reset framing backpressure config gaps sequence registers receiver exponents
BENCH_OR_RUN    ?= workload
BENCH_ICARUS_RUN ?= registers

BENCH_RTL    := $(filter-out rtl/heron_cec.sv,$(sort $(wildcard rtl/*.sv))) rtl/heron_cec.sv
BENCH_TB     := tb/heron_cec_tb.sv
BENCH_MODELS := tb/fakeram7_256x256.v tb/fakeram_256x64.v tb/ICGx1_ASAP7_75t_R.v
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_OR_MODELS := $(KIT_VERILOG)/fakeram7_256x256.v $(KIT_VERILOG)/fakeram_256x64.v tb/ICGx1_ASAP7_75t_R.v

VERILATOR_FLAGS := --binary --timing -Wno-fatal --top-module heron_cec_tb -Irtl -j $(BENCH_JOBS) --threads 1

.PHONY: bench bench-or bench-icarus

# Random start states need the X-initial hooks at build time
$(BENCH_BUILD)/verilator/Vheron_cec_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building with Verilator"
	verilator $(VERILATOR_FLAGS) --x-assign unique --x-initial unique --Mdir $(BENCH_BUILD)/verilator \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/verilator.log; exit 1)

# Verilator closes a run with notes of its own that begin with "- ", so the verdict is the last other line
bench: $(BENCH_BUILD)/verilator/Vheron_cec_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$run.log; \
		start=$$(date +%s%N); \
		timeout 120 $< +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=$$run \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			passed=$$((passed + 1)); echo "bench: test=$$run passed in $$milliseconds ms"; \
		else \
			failed=$$((failed + 1)); echo "bench: test=$$run FAILED in $$milliseconds ms ($$log)"; \
			grep -m 5 -E "ERROR|BENCH FAIL|%Error|%Fatal" $$log | sed 's/^/    /'; \
		fi; \
		grep "^FIGURE" $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The kit models OR a write into the old word, so a reused bank must make the bench fail
$(BENCH_BUILD)/or/Vheron_cec_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench-or: building with the kit's OR-writing macro models"
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD)/or \
		$(BENCH_RTL) $(BENCH_OR_MODELS) $(BENCH_TB) > $(BENCH_BUILD)/or.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/or.log; exit 1)

bench-or: $(BENCH_BUILD)/or/Vheron_cec_tb
	@log=$(BENCH_BUILD)/or_$(BENCH_OR_RUN).log; \
	timeout 120 $< +verilator+quiet +test=$(BENCH_OR_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -m 3 -E "ERROR|BENCH FAIL" $$log | sed 's/^/    /'; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "bench-or: test=$(BENCH_OR_RUN) passed with the OR models, so the bench misses reused banks"; exit 1; \
	elif grep -q "BENCH FAIL" $$log; then \
		echo "bench-or: test=$(BENCH_OR_RUN) failed with the OR models, as it must"; \
	else \
		echo "bench-or: test=$(BENCH_OR_RUN) did not finish ($$log)"; exit 1; \
	fi

# Four-state run from unknown start states
$(BENCH_BUILD)/icarus/heron_cec_tb.vvp: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)/icarus
	@echo "bench-icarus: building with Icarus"
	iverilog -g2012 -s heron_cec_tb -Irtl -o $@ $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

bench-icarus: $(BENCH_BUILD)/icarus/heron_cec_tb.vvp
	@log=$(BENCH_BUILD)/icarus_$(BENCH_ICARUS_RUN).log; \
	timeout 900 vvp -n $< +test=$(BENCH_ICARUS_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -m 5 -E "ERROR|BENCH FAIL|warning: fakeram" $$log | sed 's/^/    /'; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "bench-icarus: test=$(BENCH_ICARUS_RUN) passed"; \
	else \
		echo "bench-icarus: test=$(BENCH_ICARUS_RUN) FAILED ($$log)"; exit 1; \
	fi
