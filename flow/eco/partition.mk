# functional ECO of the partition on its release 1.4 layout
ECO_PARTITION_THREADS := 4
ECO_PARTITION_SDC := $(ECO_SRC)/constraints/scaler_partition.func.sdc
ECO_PARTITION_SETTINGS := $(PARTITION_SETTINGS) flow/eco/common.tcl flow/common/reset_tree.tcl
ECO_PARTITION_TIMING := $(ECO_PARTITION_SDC) flow/partition/corners.tcl flow/partition/clock_tree.tcl
ECO_PARTITION_LIBERTY := $(SLOW_LIBS)
ECO_PARTITION_RUN = ECO_BUILD=$(ECO_PARTITION_DIR) BASE_BUILD=$(PARTITION_BUILD) PARTITION_SDC=$(ECO_PARTITION_SDC) \
  $(PNR) -threads $(ECO_PARTITION_THREADS)

# existing registers whose next state the new RTL changes, and the access
# clock gate, whose enable also opens for the interrupt registers; the new
# registers are found by name
ECO_PARTITION_CHANGED := u_registers.cfg_rdata[*] u_registers.u_access_gate.u_cell

$(ECO_PARTITION_SDC): $(ECO_SRC)/applied
	@test -f $@

# patch script
$(ECO_PARTITION_DIR)/patch.stamp: $(PARTITION_BUILD)/final.v $(ECO_PARTITION_DIR)/synth.v $(ECO_PARTITION_LIBERTY) \
    scripts/eco_patch.py FORCE
	$(call content_stamp,"$(ECO_PARTITION_CHANGED)")

$(ECO_PARTITION_DIR)/patch.tcl: $(ECO_PARTITION_DIR)/patch.stamp
	python3 scripts/eco_patch.py --base $(PARTITION_BUILD)/final.v --new $(ECO_PARTITION_DIR)/synth.v \
	  $(foreach lib,$(ECO_PARTITION_LIBERTY),--liberty $(lib)) $(foreach name,$(ECO_PARTITION_CHANGED),--changed '$(name)') \
	  --output $@ --report $(ECO_PARTITION_DIR)/patch_report.txt

# patched layout, before routing
$(ECO_PARTITION_DIR)/patched.stamp: $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/scan_chains.txt \
    $(ECO_PARTITION_DIR)/patch.tcl $(ECO_PARTITION_SETTINGS) flow/common/scan_swap.tcl flow/eco/partition_patch.tcl FORCE
	$(call content_stamp,threads=$(ECO_PARTITION_THREADS))

$(ECO_PARTITION_DIR)/patched.odb: $(ECO_PARTITION_DIR)/patched.stamp
	$(ECO_PARTITION_RUN) -log $(ECO_PARTITION_DIR)/patch.log -exit flow/eco/partition_patch.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_PARTITION_DIR)/patch.log; exit 1; }

$(ECO_PARTITION_DIR)/scan_chains.txt $(ECO_PARTITION_DIR)/touched_nets.txt $(ECO_PARTITION_DIR)/fill.txt: \
    $(ECO_PARTITION_DIR)/patched.odb
	@test -f $@

# routes of the new and touched nets, and repair on the extracted wires
$(ECO_PARTITION_DIR)/routed.stamp: $(ECO_PARTITION_DIR)/patched.odb $(ECO_PARTITION_DIR)/touched_nets.txt \
    $(ECO_PARTITION_TIMING) $(ECO_PARTITION_SETTINGS) flow/eco/partition_route.tcl FORCE
	$(call content_stamp,threads=$(ECO_PARTITION_THREADS))

$(ECO_PARTITION_DIR)/routed.odb: $(ECO_PARTITION_DIR)/routed.stamp
	$(ECO_PARTITION_RUN) -log $(ECO_PARTITION_DIR)/route.log -exit flow/eco/partition_route.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_PARTITION_DIR)/route.log; exit 1; }

# fill, checks and the final database
$(ECO_PARTITION_DIR)/final.stamp: $(ECO_PARTITION_DIR)/routed.odb $(ECO_PARTITION_DIR)/fill.txt \
    $(ECO_PARTITION_TIMING) $(ECO_PARTITION_SETTINGS) flow/eco/partition_final.tcl FORCE
	$(call content_stamp,threads=$(ECO_PARTITION_THREADS))

$(ECO_PARTITION_DIR)/final.odb: $(ECO_PARTITION_DIR)/final.stamp
	$(ECO_PARTITION_RUN) -log $(ECO_PARTITION_DIR)/final.log -exit flow/eco/partition_final.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_PARTITION_DIR)/final.log; exit 1; }

$(ECO_PARTITION_DIR)/final.def $(ECO_PARTITION_DIR)/final.v: $(ECO_PARTITION_DIR)/final.odb
	@test -f $@

$(ECO_PARTITION_DIR)/routed_nets.txt: $(ECO_PARTITION_DIR)/routed.odb
	@test -f $@

$(ECO_PARTITION_DIR)/final.gds: $(ECO_PARTITION_DIR)/final.def flow/partition/stream_gds.py
	klayout -b -r flow/partition/stream_gds.py -rd design=scaler_partition -rd source_def=$< -rd target_gds=$@ \
	  -rd lef_files="$(PARTITION_LEFS)" -rd cell_layouts="$(PARTITION_CELL_GDS)" > $(ECO_PARTITION_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PARTITION_DIR)/gds.log; exit 1; }

# nets whose wires the router moved without a change of their pins
$(ECO_PARTITION_DIR)/rerouted.txt: $(ECO_PARTITION_DIR)/final.def $(PARTITION_BUILD)/final.def \
    $(ECO_PARTITION_DIR)/routed_nets.txt scripts/eco_patch.py
	python3 scripts/eco_patch.py --compare-wires $(PARTITION_BUILD)/final.def $(ECO_PARTITION_DIR)/final.def \
	  --routed $(ECO_PARTITION_DIR)/routed_nets.txt --report $@

# abstract and timing views, one corner a session
ECO_PARTITION_LEF := $(ECO_VIEW_DIR)/scaler_partition.lef
ECO_PARTITION_LIBS := $(foreach corner,slow typ fast,$(ECO_VIEW_DIR)/scaler_partition_$(corner).lib)
ECO_ABSTRACT_INPUTS := $(ECO_PARTITION_DIR)/final.odb flow/partition/abstract.tcl flow/partition/design.tcl flow/common/kit.tcl
ECO_ABSTRACT_RUN = ABSTRACT_DIR=$(ECO_VIEW_DIR) PARTITION_DB=$(ECO_PARTITION_DIR)/final.odb PARTITION_SDC=$(ECO_PARTITION_SDC) \
  $(PNR) -threads $(ECO_PARTITION_THREADS)

$(ECO_PARTITION_LEF): $(ECO_ABSTRACT_INPUTS)
	@mkdir -p $(ECO_VIEW_DIR)
	ABSTRACT_VIEW=lef $(ECO_ABSTRACT_RUN) -log $(ECO_VIEW_DIR)/abstract_lef.log -exit flow/partition/abstract.tcl > /dev/null

$(ECO_VIEW_DIR)/scaler_partition_%.lib: $(ECO_ABSTRACT_INPUTS) $(ECO_PARTITION_SDC)
	@mkdir -p $(ECO_VIEW_DIR)
	ABSTRACT_VIEW=$* $(ECO_ABSTRACT_RUN) -log $(ECO_VIEW_DIR)/abstract_$*.log -exit flow/partition/abstract.tcl > /dev/null

.PHONY: eco-partition eco-partition-patch eco-partition-route eco-partition-final eco-partition-gds eco-partition-views
eco-partition: eco-partition-final eco-partition-gds eco-partition-views
eco-partition-patch: $(ECO_PARTITION_DIR)/patched.odb
eco-partition-route: $(ECO_PARTITION_DIR)/routed.odb
eco-partition-final: $(ECO_PARTITION_DIR)/final.odb $(ECO_PARTITION_DIR)/rerouted.txt
eco-partition-gds: $(ECO_PARTITION_DIR)/final.gds
eco-partition-views: $(ECO_PARTITION_LEF) $(ECO_PARTITION_LIBS)
