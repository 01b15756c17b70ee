# Heron-CEC four-state run on a gate netlist
#
# Runs the four-state bench (1.1's copy of tb/heron_four_state_tb.sv) in Icarus on a gate netlist, with cell models
# written from the kit's SS Liberty files by Yosys, the bench's clock-gate model for each clock-gate variant, and
# the bench's SRAM models. eco/full_scale/four_state_netlist_judge.py judges the log against the listed ports that
# are unknown by design. four-state-netlist-selftest runs a damaged copy of the netlist, in which the D pin of
# u_regs.s_axil_bvalid takes the flop's own QN, so bvalid never becomes known; that run must fail.
#
# Usage: make -f eco/full_scale/four_state_netlist.mk four-state-netlist FSN_NETLIST=V FSN_TB=SV FSN_OUT=DIR

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
FSN_NETLIST ?=
FSN_TB      ?=
FSN_OUT     ?=
FSN_TIMEOUT ?= 1800

ifeq ($(strip $(FSN_OUT)),)
$(error four-state netlist: FSN_OUT is not set)
endif

FSN_SELF        := $(lastword $(MAKEFILE_LIST))
FSN_JUDGE       := eco/full_scale/four_state_netlist_judge.py
FSN_EXPECT      := eco/full_scale/four_state_netlist_expected.txt
FSN_MACROS      := tb/fakeram7_256x256.v tb/fakeram_256x64.v
FSN_CLOCK_GATE  := tb/ICGx1_ASAP7_75t_R.v
FSN_LIBS         = $(filter-out %250407.lib.gz,\
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)))
FSN_DAMAGED_CELL := u_regs.s_axil_bvalid

.PHONY: four-state-netlist four-state-netlist-selftest fsn-run

four-state-netlist:
	@$(MAKE) --no-print-directory -f $(FSN_SELF) fsn-run FSN_NETLIST=$(FSN_NETLIST) FSN_TB=$(FSN_TB) \
		FSN_RUN=$(FSN_OUT)/good FSN_OUT=$(FSN_OUT)

# The damaged copy must fail, on s_axil_bvalid
four-state-netlist-selftest:
	@test -s "$(FSN_NETLIST)" || { echo "four-state netlist: netlist '$(FSN_NETLIST)' is missing or empty"; exit 1; }
	@mkdir -p $(FSN_OUT)/bad
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		cell = re.search(r"\\" + re.escape(sys.argv[2]) + r"\S*\s*\((.*?)\);", text, re.S); \
		cell or sys.exit("four-state netlist: no cell " + sys.argv[2]); \
		qn = re.search(r"\.QN\(([^()]*)\)", cell.group(1)).group(1); \
		body = re.sub(r"\.D\([^()]*\)", ".D(" + qn + ")", cell.group(1), count=1); \
		body != cell.group(1) or sys.exit("four-state netlist: no D pin on " + sys.argv[2]); \
		open(sys.argv[3], "w").write(text[:cell.start(1)] + body + text[cell.end(1):]); \
		print("four-state netlist: D of " + sys.argv[2] + " now takes its own QN, " + qn)' \
		$(FSN_NETLIST) $(FSN_DAMAGED_CELL) $(FSN_OUT)/bad/damaged.v
	@if $(MAKE) --no-print-directory -f $(FSN_SELF) fsn-run FSN_NETLIST=$(FSN_OUT)/bad/damaged.v FSN_TB=$(FSN_TB) \
			FSN_RUN=$(FSN_OUT)/bad FSN_OUT=$(FSN_OUT) > $(FSN_OUT)/bad/selftest.log 2>&1; then \
		cat $(FSN_OUT)/bad/selftest.log; echo "four-state netlist: the damaged netlist passed"; exit 1; \
	fi
	@grep -q "s_axil_bvalid unknown after reset, NOT EXPECTED" $(FSN_OUT)/bad/selftest.log \
		|| { cat $(FSN_OUT)/bad/selftest.log; echo "four-state netlist: the damaged netlist failed, but not on s_axil_bvalid"; exit 1; }
	@grep "^four-state netlist: s_axil_bvalid" $(FSN_OUT)/bad/selftest.log
	@echo "four-state netlist: the damaged netlist failed, as it must"

# One run: models, build, simulation, verdict. Nothing is kept from an earlier run.
fsn-run:
	@test -n "$(FSN_RUN)" || { echo "four-state netlist: FSN_RUN is not set"; exit 1; }
	@test -s "$(FSN_NETLIST)" || { echo "four-state netlist: netlist '$(FSN_NETLIST)' is missing or empty"; exit 1; }
	@test -s "$(FSN_TB)" || { echo "four-state netlist: bench '$(FSN_TB)' is missing or empty"; exit 1; }
	@test -n "$(FSN_LIBS)" || { echo "four-state netlist: no SS Liberty files under FLOW_HOME '$(FLOW_HOME)'"; exit 1; }
	@for tool in yosys iverilog vvp timeout $(PYTHON); do \
		command -v $$tool > /dev/null || { echo "four-state netlist: $$tool is not on the PATH"; exit 1; }; \
	done
	@rm -rf $(FSN_RUN)/sim && mkdir -p $(FSN_RUN)/sim
	@echo "four-state netlist: netlist $(FSN_NETLIST), sha256 $$(sha256sum < $(FSN_NETLIST) | cut -c1-16)"
	@grep -vE "^ *(TAPCELL|FILLER|DECAP)" $(FSN_NETLIST) > $(FSN_RUN)/sim/netlist.v
	@yosys -q -p "$(foreach lib,$(FSN_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) \
		write_verilog -noattr $(FSN_RUN)/sim/cells.v" > $(FSN_RUN)/sim/yosys.log 2>&1 \
		|| { tail -20 $(FSN_RUN)/sim/yosys.log; exit 1; }
	@touch $(FSN_RUN)/sim/gates.v
	@for gate in $$(grep -oE "^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " $(FSN_RUN)/sim/netlist.v | sort -u); do \
		sed -e "s/module ICGx1_ASAP7_75t_R\b/module $$gate/" $(FSN_CLOCK_GATE) >> $(FSN_RUN)/sim/gates.v; \
		grep -q "^module $$gate\b" $(FSN_RUN)/sim/gates.v || { echo "four-state netlist: no model for $$gate"; exit 1; }; \
	done
	@iverilog -g2012 -s heron_four_state_tb -o $(FSN_RUN)/sim/run.vvp $(FSN_RUN)/sim/cells.v $(FSN_RUN)/sim/gates.v \
		$(FSN_MACROS) $(FSN_RUN)/sim/netlist.v $(FSN_TB) > $(FSN_RUN)/sim/build.log 2>&1 \
		|| { tail -20 $(FSN_RUN)/sim/build.log; exit 1; }
	@start=$$(date +%s); \
	timeout $(FSN_TIMEOUT) vvp -n $(FSN_RUN)/sim/run.vvp > $(FSN_RUN)/sim/run.log 2>&1; \
	status=$$?; \
	echo "four-state netlist: simulation ended in $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "four-state netlist: FAIL, timed out after $(FSN_TIMEOUT) s"; exit 1; fi
	@grep "^four-state:" $(FSN_RUN)/sim/run.log | grep -v "unknown at" | sort -u | sed 's/^/  /'
	@$(PYTHON) $(FSN_JUDGE) --log $(FSN_RUN)/sim/run.log --expect $(FSN_EXPECT)
