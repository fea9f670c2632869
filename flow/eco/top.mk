# functional ECO of the top on its release 1.4 layout
ECO_TOP_THREADS := 4
ECO_TOP_SETTINGS := flow/eco/top_design.tcl $(TOP_SETTINGS) flow/top/corners.tcl flow/top/clock_tree.tcl \
  flow/common/reset_tree.tcl
ECO_TOP_SDC := $(ECO_SRC)/constraints/shelduck_scl.func.sdc
ECO_TOP_SHIFT_SDC := $(ECO_SRC)/constraints/shelduck_scl.shift.sdc
ECO_TOP_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_VIEW_DIR)/scaler_partition_slow.lib

$(ECO_TOP_SDC) $(ECO_TOP_SHIFT_SDC): $(ECO_SRC)/applied
	@test -f $@

# existing registers whose next state the new RTL changes; the new
# registers are found by name
ECO_TOP_CHANGED := u_reg_port.reg_rdata*

# The patch script reads one flat module, as the base's netlist is. In the
# base netlist given to it, each partition's new output drives a net of its
# own with one load, so that the capture registers take that net and no
# copy of the partition.
$(ECO_TOP_DIR)/synth_flat.stamp: $(ECO_TOP_DIR)/synth.v $(ECO_PARTITION_LEF) $(ECO_TOP_LIBERTY) flow/eco/top_flatten.tcl \
    $(ECO_TOP_SETTINGS) FORCE
	$(call content_stamp,)

$(ECO_TOP_DIR)/synth_flat.v: $(ECO_TOP_DIR)/synth_flat.stamp
	$(PNR) -threads $(ECO_TOP_THREADS) -log $(ECO_TOP_DIR)/flatten.log -exit flow/eco/top_flatten.tcl > /dev/null

$(ECO_TOP_DIR)/base.v: $(TOP_BUILD)/final.v
	@mkdir -p $(dir $@)
	sed -E -e 's/^( scaler_partition (u_partition[0-9]+) \()/\1.cfg_irq(eco_\2_irq),\n    /' -e '/^endmodule/d' $< > $@.new
	for index in 0 1 2 3; do echo " assign eco_u_partition$${index}_irq_load = eco_u_partition$${index}_irq;"; done >> $@.new
	echo endmodule >> $@.new
	test $$(grep -c 'cfg_irq(eco_u_partition' $@.new) -eq 4
	mv $@.new $@

$(ECO_TOP_DIR)/patch.stamp: $(ECO_TOP_DIR)/base.v $(ECO_TOP_DIR)/synth_flat.v $(ECO_TOP_LIBERTY) scripts/eco_patch.py FORCE
	$(call content_stamp,"$(ECO_TOP_CHANGED)")

$(ECO_TOP_DIR)/patch.tcl: $(ECO_TOP_DIR)/patch.stamp
	python3 scripts/eco_patch.py --base $(ECO_TOP_DIR)/base.v --new $(ECO_TOP_DIR)/synth_flat.v \
	  $(foreach lib,$(ECO_TOP_LIBERTY),--liberty $(lib)) $(foreach name,$(ECO_TOP_CHANGED),--changed '$(name)') \
	  --output $@ --report $(ECO_TOP_DIR)/patch_report.txt

# patched layout, before routing
$(ECO_TOP_DIR)/patched.stamp: $(TOP_BUILD)/final.def $(TOP_BUILD)/scan_chains.txt $(ECO_TOP_DIR)/patch.tcl \
    $(ECO_PARTITION_LEF) $(ECO_PARTITION_LIBS) $(ECO_TOP_SDC) $(TOP_SDC) $(ECO_TOP_SETTINGS) flow/eco/common.tcl \
    flow/eco/top_patch.tcl FORCE
	$(call content_stamp,threads=$(ECO_TOP_THREADS))

$(ECO_TOP_DIR)/patched.odb: $(ECO_TOP_DIR)/patched.stamp
	$(PNR) -threads $(ECO_TOP_THREADS) -log $(ECO_TOP_DIR)/patch.log -exit flow/eco/top_patch.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_TOP_DIR)/patch.log; exit 1; }

$(ECO_TOP_DIR)/scan_chains.txt $(ECO_TOP_DIR)/touched_nets.txt: $(ECO_TOP_DIR)/patched.odb
	@test -f $@

# routing budget of the strip on the patched layout
# The base's final layout gives its worst cut 615 nets against 664 usable
# tracks (93%). The base routed clean from a placed layout with 649 nets
# there (97.7%), so the patched layout stops above that demand.
STRIP_BUDGET_LIMIT ?= 97.7

$(ECO_TOP_DIR)/strip_budget.txt: $(ECO_TOP_DIR)/patched.odb scripts/strip_budget.tcl
	$(MAKE) --no-print-directory strip-budget BUDGET_DB=$< PNR_THREADS=$(ECO_TOP_THREADS) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep -E '^(strip x|cut y|nets crossing|usable tracks|demand|worst cut)' $@.log
	@worst=$$(grep '^worst cut' $@.log | sed -E 's/.*: ([0-9]+) nets against ([0-9]+) usable.*/\1 \2/'); \
	  set -- $$worst; test -n "$$2" || { echo "failed: no worst cut in $@.log"; exit 1; }; \
	  percent=$$(awk -v nets=$$1 -v tracks=$$2 'BEGIN { printf "%.1f", 100 * nets / tracks }'); \
	  if awk -v percent=$$percent -v limit=$(STRIP_BUDGET_LIMIT) 'BEGIN { exit !(percent > limit) }'; then \
	    echo "failed: the worst cut takes $$1 of $$2 usable tracks ($$percent%), above $(STRIP_BUDGET_LIMIT)%"; exit 1; \
	  fi; \
	  echo "strip budget: worst cut $$1 of $$2 usable tracks ($$percent%), limit $(STRIP_BUDGET_LIMIT)%"
	mv $@.log $@

# routes, repair on extracted wires, and the final layout
$(ECO_TOP_DIR)/routed.stamp: $(ECO_TOP_DIR)/patched.odb $(ECO_TOP_DIR)/touched_nets.txt $(ECO_TOP_DIR)/strip_budget.txt \
    $(ECO_PARTITION_LIBS) $(ECO_TOP_SDC) $(ECO_TOP_SETTINGS) flow/top/routing_layers.tcl flow/eco/top_route.tcl FORCE
	$(call content_stamp,threads=$(ECO_TOP_THREADS))

$(ECO_TOP_DIR)/routed.odb: $(ECO_TOP_DIR)/routed.stamp
	$(PNR) -threads $(ECO_TOP_THREADS) -log $(ECO_TOP_DIR)/route.log -exit flow/eco/top_route.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_TOP_DIR)/route.log; exit 1; }
	grep -E 'untouched nets rerouted|touched nets' $(ECO_TOP_DIR)/route.log

$(ECO_TOP_DIR)/final.stamp: $(ECO_TOP_DIR)/routed.odb $(ECO_PARTITION_LIBS) $(ECO_TOP_SDC) $(ECO_TOP_SETTINGS) \
    flow/eco/top_finish.tcl FORCE
	$(call content_stamp,threads=$(ECO_TOP_THREADS))

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.stamp
	$(PNR) -threads $(ECO_TOP_THREADS) -log $(ECO_TOP_DIR)/finish.log -exit flow/eco/top_finish.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_TOP_DIR)/finish.log; exit 1; }
	grep -E '^routed .*(setup|hold):' $(ECO_TOP_DIR)/finish.log

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/final.odb
	@test -f $@

# layout with the ECO'd partition in each copy
ECO_TOP_LEFS := $(filter-out $(PARTITION_LEF),$(TOP_LEFS)) $(ECO_PARTITION_LEF)
ECO_TOP_CELL_GDS := $(PARTITION_CELL_GDS) $(ECO_PARTITION_DIR)/final.gds

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_PARTITION_DIR)/final.gds $(ECO_PARTITION_LEF) flow/top/stream_gds.py
	klayout -b -r flow/top/stream_gds.py -rd design=shelduck_scl -rd block_name=scaler_partition \
	  -rd source_def=$< -rd target_gds=$@ -rd lef_files="$(abspath $(ECO_TOP_LEFS))" \
	  -rd cell_layouts="$(abspath $(ECO_TOP_CELL_GDS))" > $(ECO_TOP_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	@cat $(ECO_TOP_DIR)/gds.log

.PHONY: eco-top-patch eco-top-budget eco-top-route eco-top-final eco-top-gds
eco-top-patch: $(ECO_TOP_DIR)/patched.odb
eco-top-budget: $(ECO_TOP_DIR)/strip_budget.txt
eco-top-route: $(ECO_TOP_DIR)/routed.odb
eco-top-final: $(ECO_TOP_DIR)/final.odb
eco-top-gds: $(ECO_TOP_DIR)/final.gds

# flat checks of both ECO'd levels
# The flat timing, clock figures and reset tree checks read the release
# databases, views and constraints, which are the ECO's.
.PHONY: eco-flat-checks
eco-flat-checks:
	$(MAKE) --no-print-directory flat-timing flat-clocks reset-trees
