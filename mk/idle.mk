# Idle clock-gate check on the RTL

IDLE_OUT ?= build/idle
IDLE_RTL ?= rtl
IDLE_FAULT_GATE := tgl_tb.dut.u_tracker.u_completion.u_cg_queue.u_cell.u_idle_check
IDLE_RTL_FILES = $(patsubst rtl/%,$(IDLE_RTL)/%,$(RTL_FILES))
IDLE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
IDLE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build options of the sign-off bench
IDLE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 3 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: idle-clocks idle-clocks-fault

# Bind the checker to every clock-gate cell and hold the ports idle in run status
idle-clocks:
	@mkdir -p $(IDLE_OUT)
	@echo "idle-clocks: building the bench from $(IDLE_RTL) in $(IDLE_OUT)"
	@$(IDLE_VERILATOR) --Mdir $(IDLE_OUT)/obj --top-module tgl_tb -o bench -I$(IDLE_RTL) -Itb/macros -Itb \
	  $(IDLE_RTL_FILES) $(IDLE_BENCH_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv tests/cases/tgl_idle_clock_check.sv \
	  > $(IDLE_OUT)/build.log 2>&1 || { tail -n 20 $(IDLE_OUT)/build.log; echo "IDLE CLOCKS FAIL the bench did not build"; exit 1; }
	@echo "idle-clocks: running +test=status +idle_clocks"
	@timeout 60 $(IDLE_OUT)/obj/bench +verilator+seed+1 +test=status +idle_clocks +period_ns=$(IDLE_PERIOD_NS) \
	  > $(IDLE_OUT)/run.log 2>&1; status=$$?; \
	  grep -e "idle clock" -e "BENCH" -e "%Error" $(IDLE_OUT)/run.log; \
	  if [ $$status -ne 0 ] || grep -q -e "BENCH FAIL" -e "%Error" $(IDLE_OUT)/run.log \
	      || [ "$$(grep -v -e '^- ' -e '^$$' $(IDLE_OUT)/run.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "IDLE CLOCKS FAIL exit status $$status, see $(IDLE_OUT)/run.log"; exit 1; fi
	@for where in "after initialization" "after traffic"; do \
	  grep -q "idle clocks $$where: [0-9]* gates off, [0-9]* exempt$$" $(IDLE_OUT)/run.log \
	    || { echo "IDLE CLOCKS FAIL no gate judged $$where, see $(IDLE_OUT)/run.log"; exit 1; }; done
	@echo "IDLE CLOCKS PASS"

# The same check must fail, on exactly the completion queue's gate, with that gate's enable held at 1
idle-clocks-fault:
	@rm -rf $(IDLE_OUT)-fault
	@mkdir -p $(IDLE_OUT)-fault
	@cp -r rtl $(IDLE_OUT)-fault/rtl
	@sed -i "s/\.enable(any_valid_q)/.enable(1'b1)/" $(IDLE_OUT)-fault/rtl/tgl_completion.sv
	@grep -q "\.enable(1'b1)" $(IDLE_OUT)-fault/rtl/tgl_completion.sv || { echo "idle-clocks-fault: the fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory idle-clocks IDLE_OUT=$(IDLE_OUT)-fault IDLE_RTL=$(IDLE_OUT)-fault/rtl \
	    > $(IDLE_OUT)-fault/idle.log 2>&1; then \
	  echo "idle-clocks passed with the completion queue's gate held on"; exit 1; fi
	@grep "^BENCH FAIL: cycle [0-9]*: clock gate $(IDLE_FAULT_GATE) enabled in 64 idle cycles$$" $(IDLE_OUT)-fault/run.log
	@grep "^BENCH FAIL: cycle [0-9]*: idle clock check after initialization: 64 gate-cycles enabled$$" $(IDLE_OUT)-fault/run.log
	@echo "idle-clocks-fault: the check failed on $(IDLE_FAULT_GATE) alone"
