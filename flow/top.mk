TOP_BUILD := build/shelduck_scl
TOP_SDC := constraints/shelduck_scl.func.sdc
TOP_SETTINGS := flow/top/design.tcl flow/common/kit.tcl
TOP_THREADS := 8

VIEW_DIR := build/views
PARTITION_DB := build/scaler_partition/placed.odb
PARTITION_LEF := $(VIEW_DIR)/scaler_partition.lef
PARTITION_LIBS := $(foreach corner,slow typ fast,$(VIEW_DIR)/scaler_partition_$(corner).lib)
ABSTRACT_INPUTS := $(PARTITION_DB) flow/partition/abstract.tcl flow/partition/design.tcl flow/common/kit.tcl

# partition abstract and timing views, one corner a session
$(PARTITION_LEF): $(ABSTRACT_INPUTS)
	@mkdir -p $(VIEW_DIR)
	ABSTRACT_VIEW=lef $(PNR) -threads $(TOP_THREADS) -log $(VIEW_DIR)/abstract_lef.log -exit flow/partition/abstract.tcl

$(VIEW_DIR)/scaler_partition_%.lib: $(ABSTRACT_INPUTS) constraints/scaler_partition.func.sdc
	@mkdir -p $(VIEW_DIR)
	ABSTRACT_VIEW=$* $(PNR) -threads $(TOP_THREADS) -log $(VIEW_DIR)/abstract_$*.log -exit flow/partition/abstract.tcl

# floorplan, power grid, scan and placement of the top
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SDC) $(PARTITION_LEF) $(VIEW_DIR)/scaler_partition_slow.lib \
    $(TOP_SETTINGS) flow/top/floorplan.tcl flow/common/scan_swap.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/floorplan.log -exit flow/top/floorplan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_SETTINGS) flow/top/pdn.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/pdn.log -exit flow/top/pdn.tcl

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/pdn.odb $(TOP_SDC) $(VIEW_DIR)/scaler_partition_slow.lib $(TOP_SETTINGS) \
    flow/top/place.tcl flow/top/scan_stitch.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/place.log -exit flow/top/place.tcl

$(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v $(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/placed.odb
	@test -f $@

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(PARTITION_LEF) flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_PARTITION_LEF=$(PARTITION_LEF) \
	  PICTURE_PNG=$@ openroad -no_splash -exit flow/top/picture.tcl

.PHONY: partition-abstract top-floorplan top-pdn top-place top-picture
partition-abstract: $(PARTITION_LEF) $(PARTITION_LIBS)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb

top-picture: $(TOP_BUILD)/placed.png
	cp $< doc/images/shelduck_scl_placed.png
