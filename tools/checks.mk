# scan shift, four-state reset and bus probe checks in the simulator (Poppy)
SIM ?= poppy
CHECKS_DIR := build/checks
CHECKS_SEED ?= 1
CHECKS_SECONDS ?= 600
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The kit's cell models drive their internal clock and data nets from the
# timing checks, so they run only with -nospecify, at zero delay.
CHECKS_SIM := $(SIM) sim -nospecify --threads 4 --timescale 1ns/1ps --seed $(CHECKS_SEED)

# netlists under check: the routed ones, other stages by override on the command line
SCAN_PARTITION_NETLIST ?= $(RELEASE_BUILD)/scaler_partition/final.v
SCAN_PARTITION_CHAINS ?= $(RELEASE_BUILD)/scaler_partition/scan_chains.txt
SCAN_TOP_NETLIST ?= $(RELEASE_BUILD)/shelduck_scl/final.v
SCAN_TOP_CHAINS ?= $(RELEASE_BUILD)/shelduck_scl/scan_chains.txt
RESET_RTL ?= $(RELEASE_SRC)/rtl
RESET_PARTITION_NETLIST ?= $(RELEASE_BUILD)/scaler_partition/final.v
RESET_TOP_NETLIST ?= $(RELEASE_BUILD)/shelduck_scl/final.v

# a simulation that must end with "N passed, 0 failed": $(1) file list,
# $(2) bench, $(3) log
define run_check
	@echo "$(2) on $$(grep -v -e '^[-+]' -e '/libs.ref/' -e '_tb.sv$$' $(1) | tr '\n' ' ')"
	@timeout $(CHECKS_SECONDS) $(CHECKS_SIM) -f $(1) --top $(2) > $(3) 2>&1; \
	  status=$$?; \
	  grep -E '^(chain |  scan_out|  flops|pass |FAIL |start state|[0-9]+ passed, [0-9]+ failed$$)' $(3); \
	  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(3); then echo "failed: no result in $(3)"; tail -n 5 $(3); exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "failed: simulator exit $$status, see $(3)"; exit 1; fi; \
	  if ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(3); then echo "failed: see $(3)"; exit 1; fi
endef

# file lists of the reset check: $(1) list, $(2) sources, $(3) bench
define reset_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) $(CHECKS_MODELS) $(abspath $(3)) > $(1)
endef

define need_files
	@for file in $(1); do \
	  if [ ! -f $$file ]; then echo "failed: $$file is missing, so the check cannot run"; exit 1; fi; \
	done
endef

.PHONY: scan-shift-partition scan-shift-top reset-x-partition reset-x-top bus-probe

scan-shift-partition:
	$(call need_files,$(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS))
	python3 scripts/scan_shift_bench.py --netlist $(SCAN_PARTITION_NETLIST) --chains $(SCAN_PARTITION_CHAINS) \
	  --out $(CHECKS_DIR)/scan_partition --models $(CHECKS_MODELS)
	$(call run_check,$(CHECKS_DIR)/scan_partition/scan_shift.f,scan_shift_tb,$(CHECKS_DIR)/scan_partition/scan_shift.log)

scan-shift-top:
	$(call need_files,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS))
	python3 scripts/scan_shift_bench.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --partition-netlist $(SCAN_PARTITION_NETLIST) --partition-chains $(SCAN_PARTITION_CHAINS) \
	  --out $(CHECKS_DIR)/scan_top --models $(CHECKS_MODELS)
	$(call run_check,$(CHECKS_DIR)/scan_top/scan_shift.f,scan_shift_tb,$(CHECKS_DIR)/scan_top/scan_shift.log)

reset-x-partition:
	$(call need_files,$(RESET_PARTITION_NETLIST))
	$(call reset_list,$(CHECKS_DIR)/reset_partition/rtl.f,-y $(abspath $(RESET_RTL)) +libext+.sv $(abspath $(RESET_RTL)/scaler_partition.sv),$(RELEASE_SRC)/tb/checks/reset_x_partition_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_partition/rtl.f,reset_x_partition_tb,$(CHECKS_DIR)/reset_partition/rtl.log)
	$(call reset_list,$(CHECKS_DIR)/reset_partition/netlist.f,$(abspath $(RESET_PARTITION_NETLIST)),$(RELEASE_SRC)/tb/checks/reset_x_partition_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_partition/netlist.f,reset_x_partition_tb,$(CHECKS_DIR)/reset_partition/netlist.log)

reset-x-top:
	$(call need_files,$(RESET_TOP_NETLIST) $(RESET_PARTITION_NETLIST))
	$(call reset_list,$(CHECKS_DIR)/reset_top/rtl.f,-y $(abspath $(RESET_RTL)) +libext+.sv $(abspath $(RESET_RTL)/shelduck_scl.sv),$(RELEASE_SRC)/tb/checks/reset_x_top_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_top/rtl.f,reset_x_top_tb,$(CHECKS_DIR)/reset_top/rtl.log)
	$(call reset_list,$(CHECKS_DIR)/reset_top/netlist.f,$(abspath $(RESET_TOP_NETLIST) $(RESET_PARTITION_NETLIST)),$(RELEASE_SRC)/tb/checks/reset_x_top_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_top/netlist.f,reset_x_top_tb,$(CHECKS_DIR)/reset_top/netlist.log)

# bus probes bound into the top testbench, in Poppy on the RTL with two of the bench's runs
BUS_PROBE_DIR := $(CHECKS_DIR)/bus_probe
BUS_PROBE_RTL ?= $(RELEASE_SRC)/rtl
BUS_PROBE_SECONDS ?= 120
BUS_PROBE_RUNS := workload collisions
BUS_PROBE_ARGS_workload := +test=workload
BUS_PROBE_ARGS_collisions := +test=collisions +base=long_frame
BUS_PROBE_SOURCES = $(patsubst tb/%,$(RELEASE_SRC)/tb/%,$(patsubst rtl/%,$(BUS_PROBE_RTL)/%,$(shell python3 -c \
  'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')))
BUS_PROBE_FILES = $(BUS_PROBE_SOURCES) $(RELEASE_SRC)/tb/sg13g2_slgcp_1.sv $(filter %_bist.v %_ideal.v,$(CHECKS_MODELS)) \
  $(RELEASE_SRC)/tb/checks/word_bus_probe.sv $(RELEASE_SRC)/tb/checks/read_return_probe.sv $(RELEASE_SRC)/tb/checks/bus_probe_bind.sv
BUS_PROBE_LINES := \
  'word bus: [0-9]+ lclk cycles, [0-9]+ with a grant' \
  'word bus grants to unpackers 0 to 3: [0-9]+ [0-9]+ [0-9]+ [0-9]+' \
  'word bus back-to-back grants to different unpackers: [0-9]+' \
  'word bus checks: [0-9]+ failures' \
  'read return: [0-9]+ cclk cycles checked' \
  'read return partition 0: [0-9]+ reads, [0-9]+ writes' \
  'read return partition 1: [0-9]+ reads, [0-9]+ writes' \
  'read return partition 2: [0-9]+ reads, [0-9]+ writes' \
  'read return partition 3: [0-9]+ reads, [0-9]+ writes' \
  'read return reads after an access to another partition: [0-9]+, closest -?[0-9]+ cycles after its acknowledge' \
  'read return checks: [0-9]+ failures'

define bus_probe_run
	@echo "$(1): $(BUS_PROBE_ARGS_$(1))"
	@timeout $(BUS_PROBE_SECONDS) $(CHECKS_SIM) -f $(BUS_PROBE_DIR)/bench.f --top shelduck_scl_tb $(BUS_PROBE_ARGS_$(1)) \
	  > $(BUS_PROBE_DIR)/$(1).log 2>&1; echo $$? > $(BUS_PROBE_DIR)/$(1).rc
	@grep -E '^(word bus|read return)' $(BUS_PROBE_DIR)/$(1).log | sed 's/^/  /' || true

endef

# A run passes only if the simulator exits 0 within its time, the testbench
# passes, every count line is printed and both probes report no failure.
bus-probe:
	$(call need_files,$(BUS_PROBE_FILES))
	@mkdir -p $(BUS_PROBE_DIR)
	@rm -f $(BUS_PROBE_DIR)/*.rc $(BUS_PROBE_DIR)/*.log
	@printf '%s\n' $(abspath $(BUS_PROBE_FILES)) > $(BUS_PROBE_DIR)/bench.f
	$(foreach run,$(BUS_PROBE_RUNS),$(call bus_probe_run,$(run)))
	@passed=0; failed=0; \
	for run in $(BUS_PROBE_RUNS); do \
	  log=$(BUS_PROBE_DIR)/$$run.log; \
	  status=$$(cat $(BUS_PROBE_DIR)/$$run.rc); \
	  reasons=(); \
	  if [ "$$status" = 124 ]; then reasons+=("timed out after $(BUS_PROBE_SECONDS) s"); \
	  elif [ "$$status" != 0 ]; then reasons+=("simulator exit $$status"); fi; \
	  grep -q '^BENCH PASS$$' $$log || reasons+=("no BENCH PASS"); \
	  for line in $(BUS_PROBE_LINES); do \
	    grep -Eq "^$$line$$" $$log || reasons+=("no line '$$line'"); \
	  done; \
	  grep -Eq '^word bus checks: 0 failures$$' $$log || reasons+=("word bus probe failed"); \
	  grep -Eq '^read return checks: 0 failures$$' $$log || reasons+=("read return probe failed"); \
	  if [ $${#reasons[@]} -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run, see $$log"; printf '  %s\n' "$${reasons[@]}"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# bound assertions of the mutant equivalence arguments and of the unpacker clock gates, in Poppy on
# the RTL with every run of the bench
ASSERT_DIR := $(CHECKS_DIR)/assertions
ASSERT_SECONDS ?= 300
ASSERT_JOBS ?= 3
ASSERT_FILES = $(BUS_PROBE_SOURCES) $(RELEASE_SRC)/tb/sg13g2_slgcp_1.sv $(filter %_bist.v %_ideal.v,$(CHECKS_MODELS)) \
  $(wildcard $(RELEASE_SRC)/tb/checks/*_assertions.sv)

.PHONY: bench-assertions
bench-assertions:
	$(call need_files,$(ASSERT_FILES) scripts/assertion_logs.py)
	@rm -rf $(ASSERT_DIR); mkdir -p $(ASSERT_DIR)
	@printf '%s\n' $(abspath $(ASSERT_FILES)) > $(ASSERT_DIR)/bench.f
	@python3 -c 'import json; [print(" ".join(a.split())) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  | awk '{ printf "%02d %s\n", NR, $$0 }' > $(ASSERT_DIR)/runs.txt
	@while read -r number args; do echo "$$number $$args"; done < $(ASSERT_DIR)/runs.txt
	@cat $(ASSERT_DIR)/runs.txt | xargs -P $(ASSERT_JOBS) -L 1 sh -c \
	  'timeout $(ASSERT_SECONDS) $(CHECKS_SIM) -f $(ASSERT_DIR)/bench.f --top shelduck_scl_tb "$$@" +period_ns=10 \
	    > $(ASSERT_DIR)/run_$$0.log 2>&1 || echo "simulator exit $$? in run $$0" >> $(ASSERT_DIR)/run_$$0.log' 
	python3 scripts/assertion_logs.py $(ASSERT_DIR)/run_*.log

# margin of the HINIT sweep of the top testbench, in Poppy on the RTL and on partition control draw 102,
# with the sweep's delays after each frame's first word shifted on scratch copies of the testbench
HINIT_DIR := $(CHECKS_DIR)/hinit_margin
HINIT_RTL ?= $(RELEASE_SRC)/rtl
HINIT_OFFSETS ?= -3 -2 -1 0 1 2 3 4
HINIT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11
HINIT_JOBS ?= 2
HINIT_SECONDS ?= 300
HINIT_SIM := $(SIM) sim -nospecify --threads 1 --build-threads 1 --timescale 1ns/1ps --seed $(CHECKS_SEED)
HINIT_MODELS = $(RELEASE_SRC)/tb/sg13g2_slgcp_1.sv $(filter %_bist.v %_ideal.v,$(CHECKS_MODELS))

.PHONY: hinit-margin
hinit-margin:
	$(call need_files,$(HINIT_MODELS) scripts/hinit_margin.py)
	python3 scripts/hinit_margin.py prepare --out $(HINIT_DIR) --rtl $(HINIT_RTL) \
	  --offsets $(HINIT_OFFSETS) --seeds $(HINIT_SEEDS) --extra $(HINIT_MODELS)
	@xargs -P $(HINIT_JOBS) -L 1 sh -c \
	  'timeout $(HINIT_SECONDS) $(HINIT_SIM) -f $$1 --top shelduck_scl_tb +test=restart +outputs=a +cut_line +period_ns=10 +seed=$$2 \
	    > $$0.log 2>&1; echo $$? > $$0.rc' < $(HINIT_DIR)/jobs.txt
	python3 scripts/hinit_margin.py judge --out $(HINIT_DIR) --offsets $(HINIT_OFFSETS) --seeds $(HINIT_SEEDS)

# RTL lint with implicit nets refused, so that a port name missing from a
# module's port list fails instead of becoming an undriven wire
LINT_DIR := $(CHECKS_DIR)/lint
LINT_MODELS := $(RELEASE_SRC)/tb/sg13g2_slgcp_1.sv $(filter %_bist.v %_ideal.v,$(CHECKS_MODELS))

.PHONY: rtl-lint
rtl-lint:
	$(call need_files,$(LINT_MODELS))
	@mkdir -p $(LINT_DIR)
	@python3 -c 'import json; print("\n".join("$(RELEASE_SRC)/" + f for f in json.load(open("design.json"))["files"]))' > $(LINT_DIR)/rtl.f
	@$(SIM) sim --lint-only --default-nettype none --timescale 1ns/1ps -f $(LINT_DIR)/rtl.f $(LINT_MODELS) \
	  --top shelduck_scl > $(LINT_DIR)/lint.log 2>&1; \
	  status=$$?; \
	  grep -E 'error' $(LINT_DIR)/lint.log; \
	  if [ $$status -ne 0 ] || grep -q 'error' $(LINT_DIR)/lint.log; then echo "failed: see $(LINT_DIR)/lint.log"; exit 1; fi; \
	  echo "rtl lint: $$(wc -l < $(LINT_DIR)/rtl.f) files, no implicit net"

# every clock gate of both levels passes its clock in shift, whatever its enable
GATE_SHIFT_DIR := $(CHECKS_DIR)/gate_shift

.PHONY: gate-shift
gate-shift:
	$(call need_files,$(LINT_MODELS) $(RELEASE_SRC)/tb/checks/clock_gate_shift_tb.sv)
	@mkdir -p $(GATE_SHIFT_DIR)
	@python3 -c 'import json; print("\n".join("$(RELEASE_SRC)/" + f for f in json.load(open("design.json"))["files"]))' > $(GATE_SHIFT_DIR)/bench.f
	@printf '%s\n' $(LINT_MODELS) $(RELEASE_SRC)/tb/checks/clock_gate_shift_tb.sv >> $(GATE_SHIFT_DIR)/bench.f
	$(call run_check,$(GATE_SHIFT_DIR)/bench.f,clock_gate_shift_tb,$(GATE_SHIFT_DIR)/gate_shift.log)
