SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600

# versions go into the content stamps, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: $(1) top, $(2) output folder, $(3) constraints, $(4) sources,
# $(5) parameters as name=value, $(6) black boxes
define synthesize
	@mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" \
	  SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
endef

# equivalence of a netlist with scan against the RTL: $(1) top, $(2) job
# folder, $(3) netlist, $(4) sources, $(5) parameters, $(6) synthesis stages
define prove_equivalence
	@rm -rf $(2)
	@mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach parameter,$(5),-G $(parameter)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
	  || { tail -n 20 $(2)/ref.log; exit 1; }
	@# an undriven net would only be a don't-care to the checker, so it fails here
	@if grep -E '^undriven ' $(2)/in/ref.findings; then echo "failed: undriven nets in the RTL"; exit 1; fi
	python3 tools/equiv_job.py --top $(1) --netlist $(3) --folder $(2) \
	  --stages $(6) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(SLOW_LIBS)
	@# the checker refuses paths through links, and build is one
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -n 5 equiv.log; exit $$status
endef

# vertical routing budget of the top's strip, from a placed or routed database
# make strip-budget [BUDGET_DB=file] [BUDGET_CUTS=n]
BUDGET_DB ?= build/shelduck_scl/placed.odb
BUDGET_CUTS ?= 12
.PHONY: strip-budget
strip-budget: scripts/strip_budget.tcl
	@if [ ! -f $(BUDGET_DB) ]; then echo "failed: $(BUDGET_DB) is missing, so the budget cannot run"; exit 1; fi
	DB=$(BUDGET_DB) CUTS=$(BUDGET_CUTS) $(PNR) -threads $(PNR_THREADS) -exit scripts/strip_budget.tcl
