# functional ECO of release 1.5 on the routed databases of release 1.4
# The base flow above builds the release 1.4 databases from rtl/ unchanged.
# The RTL, testbench and constraint changes stand as patches in eco/, which
# are applied to a copy of the sources in build/eco/src.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PARTITION_DIR := $(ECO_DIR)/scaler_partition
ECO_TOP_DIR := $(ECO_DIR)/shelduck_scl
ECO_VIEW_DIR := $(ECO_DIR)/views

ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) $(wildcard tb/*.sv tb/*.svh tb/*/*.sv) \
  design.json designs/scaler_partition.json tools/partition_bench.mk)

$(ECO_SRC)/applied.stamp: $(ECO_PATCHES) $(ECO_SOURCE_FILES) FORCE
	$(call content_stamp,)

$(ECO_SRC)/applied: $(ECO_SRC)/applied.stamp
	@if [ -z "$(ECO_PATCHES)" ]; then echo "failed: no patch in eco/"; exit 1; fi
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl constraints tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/constraints $(ECO_SRC)/tb
	mv $(ECO_SRC).new/* $(ECO_SRC)/
	rmdir $(ECO_SRC).new
	@touch $@

# the patches change files and add none
ECO_ALL_RTL := $(addprefix $(ECO_SRC)/,$(ALL_RTL))
ECO_PARTITION_RTL := $(addprefix $(ECO_SRC)/,$(PARTITION_RTL))

# the files of the copy come with it
$(ECO_SRC)/rtl/% $(ECO_SRC)/tb/% $(ECO_SRC)/constraints/%: $(ECO_SRC)/applied
	@test -f $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# synthesis of the changed RTL, which becomes each level's files.synth
$(ECO_PARTITION_DIR)/synth.stamp: $(ECO_PARTITION_RTL) $(ECO_SRC)/constraints/scaler_partition.func.sdc tools/synth.tcl FORCE
	$(call content_stamp,"$(SYNTH_VERSION)" TAPS=$(TAPS) threads=$(SYNTH_THREADS))

$(ECO_PARTITION_DIR)/synth.v: $(ECO_PARTITION_DIR)/synth.stamp
	$(call synthesize,scaler_partition,$(ECO_PARTITION_DIR),$(ECO_SRC)/constraints/scaler_partition.func.sdc,$(ECO_PARTITION_RTL),TAPS=$(TAPS),)

$(ECO_TOP_DIR)/synth.stamp: $(ECO_ALL_RTL) $(ECO_SRC)/constraints/shelduck_scl.func.sdc tools/synth.tcl FORCE
	$(call content_stamp,"$(SYNTH_VERSION)" threads=$(SYNTH_THREADS))

$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth.stamp
	$(call synthesize,shelduck_scl,$(ECO_TOP_DIR),$(ECO_SRC)/constraints/shelduck_scl.func.sdc,$(ECO_ALL_RTL),,scaler_partition)

.PHONY: eco-synth-partition eco-synth-top
eco-synth-partition: $(ECO_PARTITION_DIR)/synth.v
eco-synth-top: $(ECO_TOP_DIR)/synth.v

-include flow/eco/partition.mk
-include flow/eco/top.mk

# pictures of the ECO'd layouts, with the cells that the ECO added marked
ECO_PICTURE = QT_QPA_PLATFORM=offscreen python3 scripts/eco_picture.py

.PHONY: eco-pictures
eco-pictures: $(ECO_PARTITION_DIR)/final.gds $(ECO_TOP_DIR)/final.gds scripts/eco_picture.py
	mkdir -p doc/images
	$(ECO_PICTURE) --gds $(ECO_PARTITION_DIR)/final.gds --def $(ECO_PARTITION_DIR)/final.def \
	  --added $(ECO_PARTITION_DIR)/added_cells.txt --lef $(PARTITION_LEFS) --png doc/images/scaler_partition_eco.png --width 1200
	$(ECO_PICTURE) --gds $(ECO_TOP_DIR)/final.gds --def $(ECO_TOP_DIR)/final.def \
	  --added $(ECO_TOP_DIR)/added_cells.txt --lef $(PARTITION_LEFS) --png doc/images/shelduck_scl_eco.png --width 600 --mark 10
