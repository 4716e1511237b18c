# ECO 1: filler words on the routed top of release 1.0

ECO1_WORK := build/eco1
ECO1_SOURCES := $(ECO1_WORK)/src
ECO1_PATCHES := eco/decoder.patch eco/bench.patch
TOP_RESULTS := $(FLOW_WORK)/mps_top/results/asap7/mps_top
ECO1_RESULTS := $(TOP_RESULTS)/eco1
ECO1_SYNTH := $(TOP_RESULTS)/eco1_synth
ECO1_VERILOG = $(addprefix $(CURDIR)/$(ECO1_SOURCES)/rtl/,mps_pkg.sv mps_top.sv) \
  $(sort $(wildcard $(CURDIR)/$(ECO1_SOURCES)/rtl/top_*.sv)) \
  $(addprefix $(CURDIR)/$(ECO1_SOURCES)/rtl/,sram_256x128.sv sram_256x64.sv)

# Patched copy of the frozen sources and the registers whose next state
# the patches change, made again when the content of the patches or of the
# frozen sources changes
$(STAMPS)/eco1/sources.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO1_PATCHES) scripts/eco1_sources.sh scripts/eco1_diff.sh; \
	   find rtl tb model tests/cases -type f ! -name '*.pyc' | sort | xargs sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO1_SOURCES) ]; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/eco1/sources.done: $(STAMPS)/eco1/sources.hash
	scripts/eco1_sources.sh
	scripts/eco1_diff.sh
	@cp $< $@

# Synthesis of the patched RTL with the top's own settings, for the
# equivalence check of the ECO's netlist
$(STAMPS)/eco1/synth.hash: FORCE $(STAMPS)/eco1/sources.done $(STAMPS)/mps_part/abstract_grt.done
	@{ grep -h -v -E '^\s*(#|//|$$)' flow/mps_top/config.mk constraints/mps_top.sdc flow/mps_top/map_registers.tcl; \
	   cat $(STAMPS)/eco1/sources.done $(STAMPS)/mps_part/abstract_grt.done; echo '$(DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/eco1/synth.done: $(STAMPS)/eco1/synth.hash
	@echo "== mps_top eco1 synthesis"
	$(call orfs,mps_top) FLOW_VARIANT=eco1_synth VERILOG_FILES='$(ECO1_VERILOG)' do-yosys-canonicalize do-yosys
	@cp $< $@

# The ECO on the final top of release 1.0, then its final report and GDS.
# It is timed on the routed partition's views, as the top's own ECO stage.
$(STAMPS)/eco1/eco.hash: FORCE $(STAMPS)/eco1/sources.done $(STAMPS)/mps_top/eco.done $(STAMPS)/mps_part/abstract.done
	@{ grep -h -v -E '^\s*(#|//|$$)' eco/eco1.tcl flow/common/eco_load.tcl flow/common/pre_grt.tcl constraints/mps_top.sdc flow/mps_top/final_report.tcl; \
	   cat $(STAMPS)/eco1/sources.done $(STAMPS)/mps_top/eco.done $(STAMPS)/mps_part/abstract.done; \
	   echo '$(ECO1_HOLD_MARGIN)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO is pinned to 4 threads, since the detailed router's result
# depends on the thread count
ECO1_CORES := 4
eco1_orfs = $(call orfs,mps_top,$(ECO1_CORES),$(ABSTRACT)) FLOW_VARIANT=$(1) FLOW_PORT_HOLD_MARGIN= \
  ECO_SOURCE_DIR=$(CURDIR)/$(TOP_RESULTS)/eco ECO_SOURCE_STAGE=6_final ECO_SDC=$(CURDIR)/constraints/mps_top.sdc \
  ECO1_DIFF=$(CURDIR)/$(ECO1_WORK)/diff.txt

$(STAMPS)/eco1/eco.done: $(STAMPS)/eco1/eco.hash
	@echo "== mps_top eco1"
	@start=$$(date +%s); \
	$(call eco1_orfs,eco1) ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 run && \
	$(call eco1_orfs,eco1) do-6_report do-gds && \
	echo "mps_top eco1 $$(( $$(date +%s) - start )) s" >> $(STAMPS)/mps_top/runtime.txt
	@cp $< $@

.PHONY: mps_top-eco1 eco1-sources eco1-synth
eco1-sources: $(STAMPS)/eco1/sources.done
eco1-synth: $(STAMPS)/eco1/synth.done
mps_top-eco1: $(STAMPS)/eco1/eco.done $(STAMPS)/eco1/synth.done

# The ECO's hold repair on a copy, with a hold margin above the worst hold
# slack of the start, so that the repair has endpoints to mend. Its result
# is a record of the repair only, and nothing reads it.
ECO1_DEMO_MARGIN ?= 10
.PHONY: mps_top-eco1-hold-demo
mps_top-eco1-hold-demo: $(STAMPS)/eco1/eco.done
	@echo "== mps_top eco1 hold repair on a copy, margin $(ECO1_DEMO_MARGIN) ps"
	$(call eco1_orfs,eco1_hold) ECO1_HOLD_MARGIN=$(ECO1_DEMO_MARGIN) RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco1_hold run
