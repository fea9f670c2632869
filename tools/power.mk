# gate-level activity for the power runs, and the stopped-outputs bench on the RTL (Poppy)
POWER_SIM_SECONDS ?= 1800
POWER_SIM_BUILD_JOBS := 2

# Poppy's Verilator interface runs the netlists at zero delay with two-state
# cells and writes SAIF. The trace configuration keeps the cell, SRAM and
# bench models out of the dump, so only the nets of the netlists are traced,
# because tracing every cell's pins made the workload run four times as long
# (23 minutes against 5.5).
POWER_SIM_OPTIONS := --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

# $(1) run folder, $(2) bench top, $(3) file list, $(4) files left out of the trace, $(5) plusargs
define gate_activity
	@rm -rf $(1)/obj $(1)/activity.saif $(1)/activity.saif.part
	@mkdir -p $(1)
	@{ echo '`verilator_config'; for file in $(abspath $(4)); do echo "tracing_off -file \"$$file\""; done; } > $(1)/trace.vlt
	@echo "building $(2) for $(1)"
	@$(SIM) verilate $(POWER_SIM_OPTIONS) -j $(POWER_SIM_BUILD_JOBS) -I$(abspath $(RELEASE_SRC)/tb) --top-module $(2) \
	  --Mdir $(1)/obj -o bench $(abspath $(1))/trace.vlt -f $(3) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "failed: the gate-level bench of $(1) did not build"; exit 1; }
	@echo "running $(2) $(5)"
	@timeout $(POWER_SIM_SECONDS) $(1)/obj/bench +saif=$(abspath $(1))/activity.saif.part $(5) > $(1)/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(output [0-9]|FIGURE|BENCH|[0-9]+ (check failed|register accesses|slot table))' $(1)/run.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ]; then echo "failed: simulator exit $$status, see $(1)/run.log"; exit 1; fi; \
	  if ! grep -q '^BENCH PASS$$' $(1)/run.log; then echo "failed: no BENCH PASS, see $(1)/run.log"; exit 1; fi
	@mv $(1)/activity.saif.part $(1)/activity.saif
endef

# $(1) file list, $(2) log
define stopped_rtl
	@echo "stopped_outputs_tb on the RTL"
	@timeout $(CHECKS_SECONDS) $(CHECKS_SIM) -f $(1) --top stopped_outputs_tb > $(2) 2>&1; \
	  status=$$?; \
	  grep -E '^(output [0-9]|BENCH|[0-9]+ (check failed|register accesses|slot table))' $(2) | sed 's/^/  /'; \
	  if [ $$status -ne 0 ]; then echo "failed: simulator exit $$status, see $(2)"; exit 1; fi; \
	  if ! grep -q '^BENCH PASS$$' $(2); then echo "failed: no BENCH PASS, see $(2)"; exit 1; fi
endef
