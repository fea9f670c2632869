PARTITION_BUILD := build/scaler_partition
PARTITION_SDC := constraints/scaler_partition.func.sdc
PARTITION_SETTINGS := flow/partition/design.tcl flow/common/kit.tcl

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/synth.v $(PARTITION_SDC) $(PARTITION_SETTINGS) \
    flow/partition/floorplan.tcl flow/common/scan_swap.tcl
	$(PNR) -threads $(PNR_THREADS) -log $(PARTITION_BUILD)/floorplan.log -exit flow/partition/floorplan.tcl

$(PARTITION_BUILD)/pdn.odb: $(PARTITION_BUILD)/floorplan.odb $(PARTITION_SETTINGS) flow/partition/pdn.tcl
	$(PNR) -threads $(PNR_THREADS) -log $(PARTITION_BUILD)/pdn.log -exit flow/partition/pdn.tcl

$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/pdn.odb $(PARTITION_SDC) $(PARTITION_SETTINGS) \
    flow/partition/place.tcl flow/partition/macro_capture.tcl flow/common/scan_stitch.tcl
	$(PNR) -threads $(PNR_THREADS) -log $(PARTITION_BUILD)/place.log -exit flow/partition/place.tcl

$(PARTITION_BUILD)/placed.png: $(PARTITION_BUILD)/placed.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PARTITION_BUILD)/placed.def PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl

.PHONY: partition-floorplan partition-pdn partition-place partition-picture partition-check
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-pdn: $(PARTITION_BUILD)/pdn.odb
partition-place: $(PARTITION_BUILD)/placed.odb

partition-picture: $(PARTITION_BUILD)/placed.png
	mkdir -p doc/images
	cp $< doc/images/scaler_partition_placed.png

partition-check: $(PARTITION_BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(PARTITION_BUILD)/placed.def \
	  --chains $(PARTITION_BUILD)/scan_chains.txt --flow flow/partition
