# scan shift and four-state reset checks in the simulator (Poppy)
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
SCAN_PARTITION_NETLIST ?= build/scaler_partition/final.v
SCAN_PARTITION_CHAINS ?= build/scaler_partition/scan_chains.txt
SCAN_TOP_NETLIST ?= build/shelduck_scl/final.v
SCAN_TOP_CHAINS ?= build/shelduck_scl/scan_chains.txt
RESET_RTL ?= rtl
RESET_PARTITION_NETLIST ?= build/scaler_partition/final.v
RESET_TOP_NETLIST ?= build/shelduck_scl/final.v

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

.PHONY: scan-shift-partition scan-shift-top reset-x-partition reset-x-top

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
	$(call reset_list,$(CHECKS_DIR)/reset_partition/rtl.f,-y $(abspath $(RESET_RTL)) +libext+.sv $(abspath $(RESET_RTL)/scaler_partition.sv),tb/checks/reset_x_partition_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_partition/rtl.f,reset_x_partition_tb,$(CHECKS_DIR)/reset_partition/rtl.log)
	$(call reset_list,$(CHECKS_DIR)/reset_partition/netlist.f,$(abspath $(RESET_PARTITION_NETLIST)),tb/checks/reset_x_partition_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_partition/netlist.f,reset_x_partition_tb,$(CHECKS_DIR)/reset_partition/netlist.log)

reset-x-top:
	$(call need_files,$(RESET_TOP_NETLIST) $(RESET_PARTITION_NETLIST))
	$(call reset_list,$(CHECKS_DIR)/reset_top/rtl.f,-y $(abspath $(RESET_RTL)) +libext+.sv $(abspath $(RESET_RTL)/shelduck_scl.sv),tb/checks/reset_x_top_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_top/rtl.f,reset_x_top_tb,$(CHECKS_DIR)/reset_top/rtl.log)
	$(call reset_list,$(CHECKS_DIR)/reset_top/netlist.f,$(abspath $(RESET_TOP_NETLIST) $(RESET_PARTITION_NETLIST)),tb/checks/reset_x_top_tb.sv)
	$(call run_check,$(CHECKS_DIR)/reset_top/netlist.f,reset_x_top_tb,$(CHECKS_DIR)/reset_top/netlist.log)
