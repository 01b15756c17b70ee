# Heron-CEC four-state run

FOUR_STATE_BUILD   ?= build/four_state
FOUR_STATE_TIMEOUT ?= 300
FOUR_STATE_TB      := tb/heron_four_state_tb.sv
FOUR_STATE_GOOD    := $(FOUR_STATE_BUILD)/good
FOUR_STATE_BAD     := $(FOUR_STATE_BUILD)/bad
FOUR_STATE_ICARUS  := iverilog -g2012 -s heron_four_state_tb

.PHONY: four-state four-state-selftest

# Build with the bench's RTL list and macro models
$(FOUR_STATE_GOOD)/heron_four_state_tb.vvp: $(BENCH_RTL) $(BENCH_MODELS) $(FOUR_STATE_TB)
	@if [ -z "$(BENCH_RTL)" ] || [ -z "$(BENCH_MODELS)" ]; then \
		echo "four-state: BENCH_RTL or BENCH_MODELS is empty"; \
		exit 1; \
	fi
	@mkdir -p $(@D)
	@echo "four-state: building with Icarus"
	@$(FOUR_STATE_ICARUS) -o $@ $(BENCH_RTL) $(BENCH_MODELS) $(FOUR_STATE_TB) > $(@D)/build.log 2>&1 \
		|| { rm -f $@; \
		tail -20 $(@D)/build.log; \
		exit 1; }

# Only the last line counts, and a time-out or a crash leaves no verdict there
four-state: $(FOUR_STATE_GOOD)/heron_four_state_tb.vvp
	@log=$(FOUR_STATE_GOOD)/run.log; \
	start=$$(date +%s%N); \
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $< > $$log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep "^four-state:" $$log; \
	verdict=$$(tail -n 1 $$log); \
	if [ $$status -eq 124 ]; then \
		echo "four-state: timed out after $(FOUR_STATE_TIMEOUT) s ($$log)"; \
		exit 1; \
	elif [ $$status -ne 0 ] || [ "$$verdict" != "FOUR-STATE PASS" ]; then \
		echo "$$verdict"; \
		echo "four-state: FAILED in $$milliseconds ms ($$log)"; \
		exit 1; \
	fi; \
	echo "$$verdict"; \
	echo "four-state: passed in $$milliseconds ms"

# Damage a copy: drop the reset of s_axil_bvalid, the first of its two clears, so it starts unknown
$(FOUR_STATE_BAD)/heron_four_state_tb.vvp: $(BENCH_RTL) $(BENCH_MODELS) $(FOUR_STATE_TB)
	@if [ -z "$(BENCH_RTL)" ] || [ -z "$(BENCH_MODELS)" ]; then \
		echo "four-state: BENCH_RTL or BENCH_MODELS is empty"; \
		exit 1; \
	fi
	@rm -rf $(FOUR_STATE_BAD)/rtl
	@mkdir -p $(FOUR_STATE_BAD)/rtl
	@cp $(BENCH_RTL) $(FOUR_STATE_BAD)/rtl/
	@echo "four-state: removing the reset of s_axil_bvalid in $(FOUR_STATE_BAD)/rtl/heron_regs.sv"
	@sed -i '0,/^ *s_axil_bvalid <= 1.b0;/{//d}' $(FOUR_STATE_BAD)/rtl/heron_regs.sv
	@if cmp -s rtl/heron_regs.sv $(FOUR_STATE_BAD)/rtl/heron_regs.sv; then \
		echo "four-state: no reset of s_axil_bvalid found to remove"; \
		exit 1; \
	fi
	@echo "four-state: building the damaged copy with Icarus"
	@$(FOUR_STATE_ICARUS) -o $@ $(patsubst rtl/%,$(FOUR_STATE_BAD)/rtl/%,$(BENCH_RTL)) $(BENCH_MODELS) $(FOUR_STATE_TB) \
		> $(FOUR_STATE_BAD)/build.log 2>&1 \
		|| { rm -f $@; \
		tail -20 $(FOUR_STATE_BAD)/build.log; \
		exit 1; }

# The damaged run must end in a FAIL verdict that names s_axil_bvalid
four-state-selftest: $(FOUR_STATE_BAD)/heron_four_state_tb.vvp
	@log=$(FOUR_STATE_BAD)/run.log; \
	start=$$(date +%s%N); \
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $< > $$log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep "^four-state: .* unknown at " $$log | sed 's/^/    /'; \
	if [ $$status -eq 124 ]; then \
		echo "four-state: the damaged run timed out after $(FOUR_STATE_TIMEOUT) s ($$log)"; \
		exit 1; \
	fi; \
	verdict=$$(tail -n 1 $$log); \
	echo "    $$verdict"; \
	if [ "$${verdict#FOUR-STATE FAIL }" = "$$verdict" ]; then \
		echo "four-state: the damaged RTL did not fail ($$log)"; \
		exit 1; \
	fi; \
	if ! grep -q "^four-state: s_axil_bvalid unknown at " $$log; then \
		echo "four-state: the damaged RTL failed without naming s_axil_bvalid ($$log)"; \
		exit 1; \
	fi; \
	echo "four-state: the damaged run took $$milliseconds ms"; \
	echo "four-state: the damaged RTL fails, as it must"
