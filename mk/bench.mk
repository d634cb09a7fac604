# directed testbench runs: the bench built once with Verilator, each run of
# the run lists on its own, four at a time
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_RUNS ?= tb/directed_runs.txt tb/directed_runs_1_2.txt tb/directed_runs_1_3.txt tb/directed_runs_1_4.txt \
  tb/directed_runs_1_5.txt tb/directed_runs_1_6.txt
BENCH_FAULTS ?= tests/cases/bench_faults.txt tests/cases/bench_faults_1_2.txt tests/cases/bench_faults_1_3.txt \
  tests/cases/bench_faults_1_4.txt tests/cases/bench_faults_1_5.txt tests/cases/bench_faults_1_6.txt
BENCH_TB ?= tb
BENCH_FILES = $(addprefix $(BENCH_TB)/,lsi_model.sv lsi_checker.sv lsi_rx_source.sv lsi_tx_monitor.sv \
  lsi_axis_source.sv hirson_lsi_tb.sv fakeram7_2048x39.sv sequencer_stamp_check.sv)
BENCH_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS := 0.8889
BENCH_OPTIONS ?=

# Without Verilator's gate pass and at -Og this bench builds in about 150 s
# at -j 4, against about 410 s with Verilator's defaults.
BENCH_BUILD := -fno-gate -MAKEFLAGS "OPT_FAST=-Og OPT_SLOW=-Og OPT_GLOBAL=-Og"

.PHONY: bench-build bench-directed bench-faults

bench-build: $(BENCH_DIR)/obj/sim

$(BENCH_DIR)/obj/sim: $(BENCH_FILES) $(TOP_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(BENCH_BUILD) $(BENCH_OPTIONS) --top-module hirson_lsi_tb --Mdir $(BENCH_DIR)/obj -o sim $(BENCH_FILES) $(TOP_RTL) $(BENCH_CELLS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL
bench-directed: $(BENCH_DIR)/obj/sim bench-faults
	@rm -rf $(BENCH_DIR)/runs
	@mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s); \
	cat $(BENCH_RUNS) | grep -v '^#' | grep -v '^ *$$' | \
	  xargs -P $(BENCH_JOBS) -I '{}' sh -c 'name=$$(echo "$$1" | sed "s/^+//; s/ +/,/g"); \
	    begin=$$(date +%s.%N); \
	    timeout 600 $(BENCH_DIR)/obj/sim $$1 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/runs/$$name.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    last=$$(grep -v "^- " $(BENCH_DIR)/runs/$$name.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/runs/$$name.log; then verdict=pass; \
	    else verdict=FAIL; fi; \
	    printf "%-4s %6.1f s  %s\n" $$verdict $$seconds "$$name" | tee -a $(BENCH_DIR)/runs/summary.txt; \
	    [ $$verdict = pass ] || grep -m 3 -E "^(ERROR|BENCH FAIL)" $(BENCH_DIR)/runs/$$name.log' sh '{}'; \
	total=$$(cat $(BENCH_RUNS) | grep -v '^#' | grep -vc '^ *$$'); \
	passed=$$(grep -c '^pass' $(BENCH_DIR)/runs/summary.txt); \
	echo "bench-directed: $$passed of $$total runs passed in $$(($$(date +%s) - start)) s"; \
	[ $$passed -eq $$total ]

# each check of the bench must fail on its bad input, with its own message
bench-faults: $(BENCH_DIR)/obj/sim
	@mkdir -p $(BENCH_DIR)/faults
	@cat $(BENCH_FAULTS) | grep -v '^#' | grep -v '^ *$$' | while IFS='|' read -r args text; do \
	  text=$$(echo "$$text" | sed 's/^ *//; s/ *$$//'); \
	  name=$$(echo $$args | sed "s/^+//; s/ +/,/g"); \
	  timeout 600 $(BENCH_DIR)/obj/sim $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/faults/$$name.log 2>&1; \
	  if grep -q "BENCH PASS" $(BENCH_DIR)/faults/$$name.log; then echo "FAIL $$name: the bench passed a bad input"; exit 1; fi; \
	  grep -qF -- "$$text" $(BENCH_DIR)/faults/$$name.log || { echo "FAIL $$name: no '$$text'"; exit 1; }; \
	  echo "pass $$name: refused with '$$text'"; \
	done

# unit bench of one delay bank: every run of its run list, then each fault of
# the fault lists planted in a copy of the bank, which some run must refuse
UNIT_DIR ?= build/unit
UNIT_SRC ?= .
UNIT_FAULTS ?= tests/cases/bank_unit_faults.txt tests/cases/bank_unit_faults_1_3.txt
unit_build = rm -rf $(2) && verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module bank_ctrl_tb --Mdir $(2) -o sim $(UNIT_SRC)/tb/bank_ctrl_tb.sv $(1) $(UNIT_SRC)/rtl/bank_sram.sv \
  $(UNIT_SRC)/tb/fakeram7_2048x39.sv > $(2).log 2>&1 || { grep -A3 '%Error' $(2).log | head -20; exit 1; }

.PHONY: bench-unit bench-unit-faults

bench-unit:
	@mkdir -p $(UNIT_DIR)
	$(call unit_build,$(UNIT_SRC)/rtl/bank_ctrl.sv,$(UNIT_DIR)/obj)
	@passed=0; total=0; \
	while read -r args; do \
	  case "$$args" in ''|'#'*) continue ;; esac; \
	  total=$$((total + 1)); \
	  last=$$(timeout 300 $(UNIT_DIR)/obj/sim $$args | grep -v '^- ' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "pass $$args"; else echo "FAIL $$args: $$last"; fi; \
	done < $(UNIT_SRC)/tb/bank_ctrl_runs.txt; \
	echo "bench-unit: $$passed of $$total runs passed"; \
	[ $$passed -eq $$total ] && [ $$total -gt 0 ]

bench-unit-faults:
	@mkdir -p $(UNIT_DIR)/faults
	@cat $(UNIT_FAULTS) | grep -v '^#' | grep -v '^ *$$' | while IFS='~' read -r name edit args; do \
	  name=$$(echo $$name | tr -d ' '); \
	  sed "$$edit" $(UNIT_SRC)/rtl/bank_ctrl.sv > $(UNIT_DIR)/faults/$$name.sv; \
	  if cmp -s $(UNIT_DIR)/faults/$$name.sv $(UNIT_SRC)/rtl/bank_ctrl.sv; then echo "FAIL $$name: the edit changed nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory unit-fault-build UNIT_FAULT=$$name || exit 1; \
	  last=$$(timeout 300 $(UNIT_DIR)/faults/$$name/sim $$args | grep -v '^- ' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "FAIL $$name: the bench passed a faulty bank"; exit 1; fi; \
	  echo "pass $$name: refused ($$last)"; \
	done

unit-fault-build:
	$(call unit_build,$(UNIT_DIR)/faults/$(UNIT_FAULT).sv,$(UNIT_DIR)/faults/$(UNIT_FAULT))

# faults of the RTL fault list, each planted in its own copy of the RTL and
# refused by one directed run; every copy builds the whole bench
# the release 1.2 list was planted in the release 1.2 patch and runs at
# commit eb178eb; the present RTL takes the release 1.4 list
RTL_FAULTS ?= tests/cases/bench_rtl_faults_1_4.txt
RTL_FAULT_DIR ?= build/bench_rtl_faults

.PHONY: bench-rtl-faults

bench-rtl-faults:
	@grep -v '^#' $(RTL_FAULTS) | grep -v '^ *$$' | while IFS='~' read -r name edit args text; do \
	  name=$$(echo $$name | tr -d ' '); \
	  text=$$(echo "$$text" | sed 's/^ *//; s/ *$$//'); \
	  rm -rf $(RTL_FAULT_DIR)/$$name; \
	  mkdir -p $(RTL_FAULT_DIR)/$$name/rtl; \
	  for file in rtl/*.sv; do sed "$$edit" $$file > $(RTL_FAULT_DIR)/$$name/rtl/$$(basename $$file); done; \
	  if diff -rq rtl $(RTL_FAULT_DIR)/$$name/rtl > /dev/null; then echo "FAIL $$name: the edit changed nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory bench-build BENCH_DIR=$(RTL_FAULT_DIR)/$$name BENCH_TB=tb \
	    TOP_RTL="$$(ls $(RTL_FAULT_DIR)/$$name/rtl/*.sv | tr '\n' ' ')" || exit 1; \
	  timeout 600 $(RTL_FAULT_DIR)/$$name/obj/sim $$args +period_ns=$(BENCH_PERIOD_NS) > $(RTL_FAULT_DIR)/$$name/run.log 2>&1; \
	  if grep -q "BENCH PASS" $(RTL_FAULT_DIR)/$$name/run.log; then echo "FAIL $$name: $$args passed the faulty RTL"; exit 1; fi; \
	  grep -qF -- "$$text" $(RTL_FAULT_DIR)/$$name/run.log || { echo "FAIL $$name: no '$$text'"; exit 1; }; \
	  echo "pass $$name: $$args refused it with '$$(grep -m 1 -F -- "$$text" $(RTL_FAULT_DIR)/$$name/run.log)'"; \
	done
