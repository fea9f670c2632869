TOP_BUILD := build/shelduck_scl
TOP_SDC := constraints/shelduck_scl.func.sdc
TOP_SETTINGS := flow/top/design.tcl flow/common/kit.tcl
TOP_THREADS := 8

VIEW_DIR := build/views
PARTITION_DB := build/scaler_partition/final.odb
PARTITION_LEF := $(VIEW_DIR)/scaler_partition.lef
PARTITION_LIBS := $(foreach corner,slow typ fast,$(VIEW_DIR)/scaler_partition_$(corner).lib)
ABSTRACT_INPUTS := $(PARTITION_DB) flow/partition/abstract.tcl flow/partition/design.tcl flow/common/kit.tcl

# partition abstract and timing views, one corner a session
$(PARTITION_LEF): $(ABSTRACT_INPUTS)
	@mkdir -p $(VIEW_DIR)
	ABSTRACT_VIEW=lef PARTITION_DB=$(PARTITION_DB) $(PNR) -threads $(TOP_THREADS) -log $(VIEW_DIR)/abstract_lef.log -exit flow/partition/abstract.tcl

$(VIEW_DIR)/scaler_partition_%.lib: $(ABSTRACT_INPUTS) constraints/scaler_partition.func.sdc
	@mkdir -p $(VIEW_DIR)
	ABSTRACT_VIEW=$* PARTITION_DB=$(PARTITION_DB) $(PNR) -threads $(TOP_THREADS) -log $(VIEW_DIR)/abstract_$*.log -exit flow/partition/abstract.tcl

# floorplan, power grid, scan and placement of the top
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SDC) $(PARTITION_LEF) $(VIEW_DIR)/scaler_partition_slow.lib \
    $(TOP_SETTINGS) flow/top/floorplan.tcl flow/common/scan_swap.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/floorplan.log -exit flow/top/floorplan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_SETTINGS) flow/top/pdn.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/pdn.log -exit flow/top/pdn.tcl

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/pdn.odb $(TOP_SDC) $(VIEW_DIR)/scaler_partition_slow.lib $(TOP_SETTINGS) \
    flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/strip_regions.tcl flow/top/strip_order.tcl flow/top/return_regions.tcl \
    flow/top/routing_layers.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/place.log -exit flow/top/place.tcl

$(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v $(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/placed.odb
	@test -f $@

# clock trees, routing and the final database
TOP_TIMING := $(TOP_SDC) $(PARTITION_LIBS) flow/top/corners.tcl flow/top/clock_tree.tcl

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_TIMING) $(TOP_SETTINGS) flow/top/cts.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/cts.log -exit flow/top/cts.tcl

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb $(TOP_TIMING) $(TOP_SETTINGS) flow/top/groute.tcl flow/top/routing_layers.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/groute.log -exit flow/top/groute.tcl

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/groute.odb $(TOP_TIMING) $(TOP_SETTINGS) flow/top/route.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/route.log -exit flow/top/route.tcl

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/routed.odb $(TOP_TIMING) $(TOP_SETTINGS) flow/top/finish.tcl
	$(PNR) -threads $(TOP_THREADS) -log $(TOP_BUILD)/finish.log -exit flow/top/finish.tcl

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb
	@test -f $@

# layout of the top with the partition's routed GDS in each copy, and the
# kit's cells and SRAMs, read with the LEF files that the databases used
TOP_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(PARTITION_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(PARTITION_LEF)
TOP_CELL_GDS := $(PARTITION_CELL_GDS) $(PARTITION_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PARTITION_BUILD)/final.gds flow/top/stream_gds.py
	klayout -b -r flow/top/stream_gds.py -rd design=shelduck_scl -rd block_name=scaler_partition \
	  -rd source_def=$< -rd target_gds=$@ -rd lef_files="$(abspath $(TOP_LEFS))" -rd cell_layouts="$(abspath $(TOP_CELL_GDS))" \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@cat $(TOP_BUILD)/gds.log

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(PARTITION_LEF) $(TOP_SETTINGS) flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/top/picture.tcl

# The die is about twice as tall as wide, so 390 px of width give a
# picture about 800 px high.
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.def $(PARTITION_LEF) $(TOP_SETTINGS) flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=390 \
	  openroad -no_splash -exit flow/top/picture.tcl

.PHONY: partition-abstract top-floorplan top-pdn top-place top-picture
.PHONY: top-cts top-groute top-route top-final top-gds top-routed-picture
partition-abstract: $(PARTITION_LEF) $(PARTITION_LIBS)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

top-picture: $(TOP_BUILD)/placed.png
	cp $< doc/images/shelduck_scl_placed.png

top-routed-picture: $(TOP_BUILD)/routed.png
	mkdir -p doc/images
	cp $< doc/images/shelduck_scl_routed.png

# flat measurements across both levels, on the release databases
# The partition's netlist and parasitics stand in every copy, so paths and
# clock arrivals are timed through the partitions' own gates and wires.
FLAT_DIR := $(RELEASE_BUILD)/flat
FLAT_THREADS := 4
FLAT_SPEFS := $(FLAT_DIR)/shelduck_scl.spef $(FLAT_DIR)/scaler_partition.spef
FLAT_INPUTS := $(RELEASE_BUILD)/shelduck_scl/final.v $(RELEASE_BUILD)/scaler_partition/final.v $(FLAT_SPEFS)
FLAT_ENV := FLAT_TOP_NETLIST=$(RELEASE_BUILD)/shelduck_scl/final.v FLAT_PARTITION_NETLIST=$(RELEASE_BUILD)/scaler_partition/final.v \
  FLAT_TOP_SPEF=$(FLAT_DIR)/shelduck_scl.spef FLAT_PARTITION_SPEF=$(FLAT_DIR)/scaler_partition.spef \
  CONSTRAINTS_DIR=$(RELEASE_SRC)/constraints

$(FLAT_DIR)/shelduck_scl.spef: $(RELEASE_BUILD)/shelduck_scl/final.odb scripts/write_spef.tcl
	@mkdir -p $(FLAT_DIR)
	SPEF_DB=$< SPEF_OUT=$@ $(PNR) -threads $(FLAT_THREADS) -log $(FLAT_DIR)/spef_top.log -exit scripts/write_spef.tcl > /dev/null

$(FLAT_DIR)/scaler_partition.spef: $(RELEASE_BUILD)/scaler_partition/final.odb scripts/write_spef.tcl
	@mkdir -p $(FLAT_DIR)
	SPEF_DB=$< SPEF_OUT=$@ $(PNR) -threads $(FLAT_THREADS) -log $(FLAT_DIR)/spef_partition.log -exit scripts/write_spef.tcl > /dev/null

# A tighter figure on the command line shows a check fail, for example
# FLAT_SLACK_LIMIT=0.5, SKEW_LIMIT=0.1 or TOP_UTILIZATION_LIMIT=20.
FLAT_SLACK_LIMIT ?= 0.0
SKEW_LIMIT ?= 0.6
# Utilization is held below a ceiling, not at the starting figures. The
# partition starts at 53% and grows with its trees, hold and port buffers, so
# it gets the 60% bound of the floorplan check. The strip starts at 58% and
# grows by about 14 points with its trees, hold buffers, port buffers and
# partition diodes, so it gets a ceiling of 75%.
PARTITION_UTILIZATION_LIMIT ?= 60.0
TOP_UTILIZATION_LIMIT ?= 75.0

.PHONY: flat-timing flat-clocks utilization
flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(FLAT_DIR)/timing_$${mode}_$${corner}.log; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) \
	    FLAT_REPORT=$(FLAT_DIR)/timing_$${mode}_$${corner}.rpt \
	    $(PNR) -threads $(FLAT_THREADS) -log $$log -exit scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(flat |Error)' $$log || { echo "flat timing $$mode $$corner: no result, see $$log"; status=1; }; \
	done; done; \
	exit $$status

flat-clocks: $(FLAT_INPUTS) scripts/clock_figures.tcl
	@status=0; \
	for corner in slow fast; do \
	  log=$(FLAT_DIR)/clocks_$$corner.log; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner SKEW_LIMIT=$(SKEW_LIMIT) \
	    $(PNR) -threads $(FLAT_THREADS) -log $$log -exit scripts/clock_figures.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(clock |  u_|  strip|Error)' $$log || { echo "clock figures $$corner: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

utilization: $(RELEASE_BUILD)/shelduck_scl/final.odb $(RELEASE_BUILD)/scaler_partition/final.odb scripts/utilization.tcl
	@status=0; \
	for level in partition top; do \
	  if [ $$level = top ]; then db=$(RELEASE_BUILD)/shelduck_scl/final.odb; limit=$(TOP_UTILIZATION_LIMIT); \
	  else db=$(RELEASE_BUILD)/scaler_partition/final.odb; limit=$(PARTITION_UTILIZATION_LIMIT); fi; \
	  log=$(FLAT_DIR)/utilization_$$level.log; \
	  mkdir -p $(FLAT_DIR); \
	  UTIL_LEVEL=$$level UTIL_DB=$$db UTIL_LIMIT=$$limit \
	    $(PNR) -threads $(FLAT_THREADS) -log $$log -exit scripts/utilization.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(partition|top|utilization|Error)' $$log || { echo "utilization $$level: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# studies of the strip at the specification's 58%, judged at global route
# make strip-study STUDY=name [STUDY_PLACE=file] [STUDY_LAYERS=file] [STUDY_LINK_HEIGHT=um]
#   [STUDY_REPAIR=file]
STUDY ?= base
STUDY_DIR := build/strip_studies/$(STUDY)
STUDY_ENV := TOP_BUILD=$(STUDY_DIR) STRIP_UTILIZATION=0.58 \
  $(if $(STUDY_PLACE),STRIP_STUDY_PLACE=$(STUDY_PLACE)) $(if $(STUDY_LAYERS),STRIP_STUDY_LAYERS=$(STUDY_LAYERS)) \
  $(if $(STUDY_LINK_HEIGHT),LINK_PIN_HEIGHT=$(STUDY_LINK_HEIGHT)) \
  $(if $(STUDY_REPAIR),STRIP_STUDY_REPAIR=$(STUDY_REPAIR))

.PHONY: strip-study
strip-study: $(TOP_BUILD)/synth.v $(PARTITION_LEF) $(PARTITION_LIBS)
	mkdir -p $(STUDY_DIR)
	cp $(TOP_BUILD)/synth.v $(STUDY_DIR)/synth.v
	for stage in floorplan pdn place; do \
	  $(STUDY_ENV) $(PNR) -threads $(TOP_THREADS) -log $(STUDY_DIR)/$$stage.log -exit flow/top/$$stage.tcl > /dev/null || exit 1; \
	done
	python3 scripts/strip_map.py --def $(STUDY_DIR)/placed.def --congestion $(STUDY_DIR)/place_congestion.rpt \
	  --strip-right 220 --height 4725.0 --bands 6 --scale 0.7 --png $(STUDY_DIR)/strip.png
	grep -E '^Metal[2-5] |GRT-9011|worst setup slack (lclk|cclk)' $(STUDY_DIR)/place.log | tail -7

# The top builds its reset and test trees anew with its clock trees and
# holds them again before detailed routing.
$(TOP_BUILD)/cts.odb $(TOP_BUILD)/groute.odb $(TOP_BUILD)/routed.odb $(TOP_BUILD)/final.odb: flow/common/reset_tree.tcl

# reset and test trees of both levels, on each final database with
# extracted wires, in both modes at both corners
# The stage limit is two over the deepest tree, the top's cclk reset tree
# at 10 stages. A tighter figure shows the check fail, for example
# RESET_STAGE_LIMIT=6 or RESET_SLACK_LIMIT=1.0.
RESET_STAGE_LIMIT ?= 12
RESET_SLACK_LIMIT ?= 0.0

.PHONY: reset-trees
reset-trees: $(RELEASE_BUILD)/scaler_partition/final.odb $(RELEASE_BUILD)/shelduck_scl/final.odb $(RELEASE_BUILD)/views/scaler_partition_slow.lib $(RELEASE_BUILD)/views/scaler_partition_fast.lib scripts/reset_trees.tcl \
    flow/common/reset_tree.tcl
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for level in partition top; do for mode in func shift; do for corner in slow fast; do \
	  if [ $$level = top ]; then db=$(RELEASE_BUILD)/shelduck_scl/final.odb; else db=$(RELEASE_BUILD)/scaler_partition/final.odb; fi; \
	  log=$(FLAT_DIR)/reset_trees_$${level}_$${mode}_$${corner}.log; \
	  RESET_LEVEL=$$level RESET_DB=$$db RESET_MODE=$$mode RESET_CORNER=$$corner RESET_VIEW_DIR=$(RELEASE_BUILD)/views CONSTRAINTS_DIR=$(RELEASE_SRC)/constraints \
	    RESET_STAGE_LIMIT=$(RESET_STAGE_LIMIT) RESET_SLACK_LIMIT=$(RESET_SLACK_LIMIT) \
	    $(PNR) -threads $(FLAT_THREADS) -log $$log -exit scripts/reset_trees.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(reset |  from |  recovery |domain |test |Error)' $$log \
	    || { echo "reset trees $$level $$mode $$corner: no result, see $$log"; status=1; }; \
	done; done; done; \
	exit $$status

# antennas of the merged top GDS with no credit for diodes that only a
# higher metal joins
# The kit's deck counts such a diode from the first layer on, which passes
# nets across the partitions' edges whose abstract has no antenna values.
# The stricter copy is made at run time in the build folder. The deck
# takes a relative report path from the GDS's folder.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := build/antenna_strict

.PHONY: antenna-strict
antenna-strict: $(RELEASE_BUILD)/shelduck_scl/final.gds
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $(ANTENNA_DECK)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q '"d" => diode' $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=shelduck_scl \
	  -rd report=$(abspath $(ANTENNA_DIR))/shelduck_scl.lyrdb -rd threads=$(TOP_THREADS) > $(ANTENNA_DIR)/shelduck_scl.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_DIR)/shelduck_scl.lyrdb

# the kit's density deck on the top GDS, as a probe: the block carries no
# fill, so the layers are expected under their minimums. The target fails
# only when the deck gives no numeric density for one of the layers.
DENSITY_DIR ?= build/density_probe
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
DENSITY_GDS ?= $(RELEASE_BUILD)/shelduck_scl/final.gds

.PHONY: density-probe
density-probe:
	@if [ ! -f $(DENSITY_GDS) ]; then echo "failed: $(DENSITY_GDS) is missing, so the probe cannot run"; exit 1; fi
	rm -rf $(DENSITY_DIR); mkdir -p $(DENSITY_DIR)
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(DENSITY_GDS)) \
	  --topcell=shelduck_scl --density_only --density_thr=$(TOP_THREADS) --run_dir=$(abspath $(DENSITY_DIR)) \
	  > $(DENSITY_DIR)/run.log 2>&1 || true
	@status=0; \
	for layer in $(DENSITY_LAYERS); do \
	  line=$$(grep -h -E "[: ]$$layer +Density % =" $(DENSITY_DIR)/*.log | head -n 1 | sed -E 's/.*: ([A-Za-z0-9]+ +Density)/\1/'); \
	  if echo "$$line" | grep -Eq "Density % = +[0-9]+\.[0-9]+%"; then echo "$$line"; \
	  else echo "failed: no density of $$layer in $(DENSITY_DIR) ($$line)"; status=1; fi; \
	done; \
	for report in $(DENSITY_DIR)/*.lyrdb; do \
	  if [ -f $$report ]; then python3 scripts/count_markers.py $$report | tail -n 1; fi; \
	done; \
	exit $$status
