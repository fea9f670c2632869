SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include tools/partition_bench.mk
include tools/checks.mk

TAPS ?= 3

PARTITION_DIR := build/scaler_partition
TOP_DIR := build/shelduck_scl
EQUIV_DIR := build/equiv/scaler_partition

# sources by level
TOP_ONLY_RTL := rtl/shelduck_scl.sv rtl/link_framer.sv rtl/slot_map.sv rtl/word_bus_stage.sv \
  rtl/stream_unpacker.sv rtl/word_arbiter.sv rtl/link_fifo.sv rtl/stream_demux.sv rtl/read_return_stage.sv \
  rtl/reg_port.sv
ALL_RTL := $(sort $(wildcard rtl/*.sv))
PARTITION_RTL := $(filter-out $(TOP_ONLY_RTL),$(ALL_RTL))

# content stamps
# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten, and so gets a new date, only when they change, so a stage is
# redone when the content of its inputs changes and never for a date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis of the partition
$(PARTITION_DIR)/synth.stamp: $(PARTITION_RTL) constraints/scaler_partition.func.sdc tools/synth.tcl FORCE
	$(call content_stamp,"$(SYNTH_VERSION)" TAPS=$(TAPS) threads=$(SYNTH_THREADS))

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.stamp
	$(call synthesize,scaler_partition,$(PARTITION_DIR),constraints/scaler_partition.func.sdc,$(PARTITION_RTL),TAPS=$(TAPS),)

# synthesis of the top, with the hardened partition as a black box
$(TOP_DIR)/synth.stamp: $(ALL_RTL) constraints/shelduck_scl.func.sdc tools/synth.tcl FORCE
	$(call content_stamp,"$(SYNTH_VERSION)" threads=$(SYNTH_THREADS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,shelduck_scl,$(TOP_DIR),constraints/shelduck_scl.func.sdc,$(ALL_RTL),,scaler_partition)

.PHONY: synth-partition synth-top
synth-partition: $(PARTITION_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

# floorplan, power grid, scan and placement of the partition
include flow/flow.mk
include flow/top.mk

.PHONY: place-partition
place-partition: $(PARTITION_DIR)/placed.odb

$(PARTITION_DIR)/placed.def $(PARTITION_DIR)/placed.v: $(PARTITION_DIR)/placed.odb
	@test -f $@

# equivalence of the placed partition with its RTL
$(EQUIV_DIR)/equiv.stamp: $(PARTITION_DIR)/placed.v $(PARTITION_RTL) $(PARTITION_DIR)/synth.v \
    tools/equiv_job.py FORCE
	$(call content_stamp,"$(SYNTH_VERSION)" "$(EQUIV_VERSION)" TAPS=$(TAPS))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.stamp
	$(call prove_equivalence,scaler_partition,$(EQUIV_DIR)/job,$(PARTITION_DIR)/placed.v,$(PARTITION_RTL),TAPS=$(TAPS),$(PARTITION_DIR)/synth.stages)
	@touch $@

.PHONY: equiv-partition
equiv-partition: $(EQUIV_DIR)/equiv.pass

# constraints and taps before routing, on each level
# CI places only the partition, so the top is judged on its synthesized netlist there
.PHONY: early early-partition early-top early-top-synth
early: early-partition early-top

early-partition: $(PARTITION_DIR)/placed.def
	signoff run signoff/scaler_partition.toml --early $< --out build/signoff/scaler_partition.early

early-top: $(TOP_DIR)/placed.def
	signoff run signoff/shelduck_scl.toml --early $< --out build/signoff/shelduck_scl.early

early-top-synth: $(TOP_DIR)/synth.v
	signoff run signoff/shelduck_scl.toml --early $< --out build/signoff/shelduck_scl.early

# reference model
.PHONY: model-test
model-test:
	python3 model/test_model.py

# sign-off's function checks that need only the sources
# coverage joined at RTL freeze, mutants once the testbench passed
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 12
.PHONY: signoff-bench
signoff-bench:
	signoff run signoff/scaler_partition.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out build/signoff/ci_scaler_partition
	signoff run signoff/shelduck_scl.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out build/signoff/ci_shelduck_scl

# continuous integration
.PHONY: ci
ci: model-test partition-bench long-run signoff-bench synth-partition synth-top place-partition partition-check \
    equiv-partition early-partition early-top-synth

# hand-off views of both levels
HANDOFF_DIR := build/views/handoff
TOP_VIEW_INPUTS := $(TOP_DIR)/final.odb $(PARTITION_LIBS) flow/top/abstract.tcl flow/top/design.tcl flow/common/kit.tcl

build/views/shelduck_scl.lef: $(TOP_VIEW_INPUTS)
	ABSTRACT_VIEW=lef $(PNR) -threads $(PNR_THREADS) -log build/views/top_abstract_lef.log -exit flow/top/abstract.tcl

build/views/shelduck_scl_%.lib: $(TOP_VIEW_INPUTS) constraints/shelduck_scl.func.sdc
	ABSTRACT_VIEW=$* $(PNR) -threads $(PNR_THREADS) -log build/views/top_abstract_$*.log -exit flow/top/abstract.tcl

# constraints with the port budgets resolved against the routed trees, one
# file for each level, mode and corner
HANDOFF_SDCS := $(foreach level,scaler_partition shelduck_scl,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc)))

$(HANDOFF_DIR)/scaler_partition.%.sdc: $(PARTITION_DIR)/final.odb constraints/scaler_partition.func.sdc \
    constraints/scaler_partition.shift.sdc flow/common/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_LEVEL=partition HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) HANDOFF_SDC=$@ \
	  $(PNR) -threads $(PNR_THREADS) -log $(VIEW_DIR)/handoff_scaler_partition.$*.log -exit flow/common/handoff_sdc.tcl > /dev/null

$(HANDOFF_DIR)/shelduck_scl.%.sdc: $(TOP_DIR)/final.odb $(PARTITION_LIBS) constraints/shelduck_scl.func.sdc \
    constraints/shelduck_scl.shift.sdc flow/common/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_LEVEL=top HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) HANDOFF_SDC=$@ \
	  $(PNR) -threads $(PNR_THREADS) -log $(VIEW_DIR)/handoff_shelduck_scl.$*.log -exit flow/common/handoff_sdc.tcl > /dev/null

.PHONY: views
views: $(HANDOFF_SDCS) $(PARTITION_LEF) $(PARTITION_LIBS) build/views/shelduck_scl.lef \
    $(foreach corner,slow typ fast,build/views/shelduck_scl_$(corner).lib) \
    $(PARTITION_DIR)/final.gds $(TOP_DIR)/final.gds $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v $(FLAT_SPEFS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(PARTITION_DIR)/final.gds $(HANDOFF_DIR)/scaler_partition.gds
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/shelduck_scl.gds
	cp $(PARTITION_DIR)/final.v $(HANDOFF_DIR)/scaler_partition.v
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/shelduck_scl.v
	cp $(FLAT_SPEFS) $(HANDOFF_DIR)/
	cp $(PARTITION_LEF) $(PARTITION_LIBS) build/views/shelduck_scl.lef build/views/shelduck_scl_*.lib $(HANDOFF_DIR)/
	mkdir -p $(HANDOFF_DIR)/source_constraints
	cp constraints/*.sdc $(HANDOFF_DIR)/source_constraints/
	@ls $(HANDOFF_DIR)

# clock tree path tables of the top's Liberty views, rising edge at a 0 ns
# input transition, as the integration notes quote them
.PHONY: clock-paths
clock-paths: views scripts/liberty_clock_paths.py
	python3 scripts/liberty_clock_paths.py $(foreach corner,slow typ fast,$(corner)=$(HANDOFF_DIR)/shelduck_scl_$(corner).lib) \
	  --clocks lclk cclk pclk0 pclk1 pclk2 pclk3

# every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks
.PHONY: signoff
signoff: partition-gds top-gds
	@status=0; \
	signoff run signoff/scaler_partition.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/shelduck_scl.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	for check in scan-shift-partition scan-shift-top reset-x-partition reset-x-top \
	    flat-timing flat-clocks utilization reset-trees partition-bench long-run partition-check bus-probe bench-assertions; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
