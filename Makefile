# Cleome-MPS build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
STAMPS := $(FLOW_WORK)/stamps
export TMPDIR := /tmp

# The platform overwrites DONT_USE_CELLS, so it is given here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
STAGES := synth floorplan gp place cts grt route final

# ORFS steps of each stage, run unconditionally once its stamp is stale
synth_steps := do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps := do-floorplan
gp_steps := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
place_steps := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
cts_steps := do-cts
grt_steps := do-5_1_grt
route_steps := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
final_steps := do-finish do-gds

# Thread count of a stage where it differs from NUM_CORES. Global placement
# is pinned to 4 threads: its result depends on the count, and the
# partition's placement converged at 4 (run 006) where it had diverged at 8
# with the flow's default step.
gp_cores := 4

# Partition views for the top, one session a corner. The top is placed,
# clocked and routed on the views of the partition's global route, so that
# it can be built while the partition is in detailed routing; its ECO stage,
# GDS and checks take the views of the routed partition.
ABSTRACT := $(FLOW_WORK)/abstract
ABSTRACT_GRT := $(FLOW_WORK)/abstract_grt
ABSTRACT_CORNERS := slow typical fast

# Views of release 2.0's partition, in folders of their own
ABSTRACT_COMPACT := $(FLOW_WORK)/abstract_compact
ABSTRACT_COMPACT_GRT := $(FLOW_WORK)/abstract_compact_grt
mps_top_compact_abstract := $(ABSTRACT_COMPACT)
mps_top_compact_abstract_grt := $(ABSTRACT_COMPACT_GRT)
mps_part_compact_view_budgets := signoff/mps_part_compact.toml

# Release 2.0 levels (NAME_compact) read the scripts and constraints of
# their 1.x level beside their own
base_level = $(patsubst %_compact,%,$(1))
level_dirs = flow/$(1) $(if $(filter %_compact,$(1)),flow/$(call base_level,$(1)))
level_files = $(foreach dir,$(call level_dirs,$(1)),$(addprefix $(dir)/,$(2)))

# Stage inputs beside the previous stage
mps_part_rtl := rtl/mps_pkg.sv $(wildcard rtl/part_*.sv) rtl/clock_gate.sv rtl/sram_256x32.sv rtl/mps_part.sv
mps_top_rtl := rtl/mps_pkg.sv rtl/mps_top.sv $(wildcard rtl/top_*.sv) rtl/sram_256x128.sv rtl/sram_256x64.sv
mps_part_compact_rtl := $(mps_part_rtl)
synth_inputs = $($(1)_rtl) constraints/$(call base_level,$(1)).sdc $(wildcard $(call level_files,$(1),map_registers.tcl))
floorplan_inputs = $(wildcard flow/common/scan.tcl flow/common/layer_rc.tcl signoff/$(1)_bumps.toml $(call level_files,$(1),layer_rc.tcl floorplan.tcl pins.tcl macros.tcl straps.tcl lanes.tcl pdn.tcl post_pdn.tcl bank_pockets.tcl scan_swap.tcl tapcell.tcl bumps.tcl))
gp_inputs = $(wildcard $(call level_files,$(1),scan_stitch.tcl))
place_inputs =
cts_inputs = $(wildcard $(call level_files,$(1),pre_cts.tcl htree.tcl post_cts.tcl)) flow/common/macro_clock.tcl constraints/$(call base_level,$(1)).sdc
grt_inputs = flow/common/pre_grt.tcl
route_inputs =
final_inputs = $(wildcard $(call level_files,$(1),final_report.tcl))

# The top starts from the partition's views. Release 2.0's top synthesizes
# the RTL of release 1.1, which ECO 1's patches make.
mps_top_synth_after := mps_part/abstract_grt
mps_top_compact_synth_after := mps_part_compact/abstract_grt eco1/sources
synth_after :=
floorplan_after := synth
gp_after := floorplan
place_after := gp
cts_after := place
grt_after := cts
route_after := grt
final_after := route

# Arguments: level, thread count (NUM_CORES if empty), partition views
# (those of the global route if empty)
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK)/$(1) \
  NUM_CORES=$(or $(2),$(NUM_CORES)) \
  PART_ABSTRACT_DIR=$(CURDIR)/$(or $(3),$($(1)_abstract_grt),$(ABSTRACT_GRT)) \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/common/pre_grt.tcl \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_EXTRA)

# Each stage keeps a hash of its inputs' content, comment lines aside, and
# reruns when that changes, whatever the files' dates. A stage that reruns
# makes every later stage stale through its own hash.
define stage_rules
$(STAMPS)/$(1)/$(2).hash: FORCE $(if $($(2)_after),$(STAMPS)/$(1)/$($(2)_after).done) $(addsuffix .done,$(addprefix $(STAMPS)/,$($(1)_$(2)_after)))
	@mkdir -p $$(@D)
	@{ grep -h -v -E '^\s*(#|//|$$$$)' $(call level_files,$(1),config.mk) $(call $(2)_inputs,$(1)); \
	   $(if $($(2)_after),cat $(STAMPS)/$(1)/$($(2)_after).done;) \
	   $(if $($(1)_$(2)_after),cat $(addsuffix .done,$(addprefix $(STAMPS)/,$($(1)_$(2)_after)));) echo '$(DONT_USE)'; \
	   $(if $(ORFS_EXTRA),echo '$(ORFS_EXTRA)';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(STAMPS)/$(1)/$(2).done: $(STAMPS)/$(1)/$(2).hash $(if $($(2)_after),$(STAMPS)/$(1)/$($(2)_after).done) $(addsuffix .done,$(addprefix $(STAMPS)/,$($(1)_$(2)_after)))
	@echo "== $(1) $(2)"
	@start=$$$$(date +%s); \
	$$(call orfs,$(1),$($(2)_cores)) $($(2)_steps) && \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" >> $(STAMPS)/$(1)/runtime.txt
	@cp $$< $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(STAMPS)/$(1)/$(2).done
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Timing ECO on the routed database, in a flow variant of its own, so that
# the routed stages stay as they are. It starts from the routed and filled
# database and writes its own final reports and GDS, so its 6_final is the
# level's result and the base flow's final stage is not needed for it.
# It judges the sign-off constraints, so the flow's extra hold margin at the
# top's input ports (FLOW_PORT_HOLD_MARGIN) is left out of it.
define eco_rules
$(STAMPS)/$(1)/eco.hash: FORCE $(STAMPS)/$(1)/route.done $(addprefix $(STAMPS)/,$($(1)_eco_after))
	@{ grep -h -v -E '^\s*(#|//|$$$$)' flow/common/eco.tcl flow/common/eco_load.tcl flow/common/eco_swaps.tcl flow/common/pre_grt.tcl constraints/$(call base_level,$(1)).sdc $(wildcard $(call level_files,$(1),final_report.tcl)); \
	   $(if $($(1)_eco_settings),echo '$($(1)_eco_settings)';) cat $(STAMPS)/$(1)/route.done $(addprefix $(STAMPS)/,$($(1)_eco_after)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(STAMPS)/$(1)/eco.done: $(STAMPS)/$(1)/eco.hash $(STAMPS)/$(1)/route.done $(addprefix $(STAMPS)/,$($(1)_eco_after))
	@echo "== $(1) eco"
	@start=$$$$(date +%s); \
	$$(call orfs,$(1),,$(or $($(1)_abstract),$(ABSTRACT))) FLOW_VARIANT=eco FLOW_PORT_HOLD_MARGIN= $(if $(filter %_compact,$(1)),FLOW_SCAN_HOLD_MARGIN= )$($(1)_eco_settings) ECO_SOURCE_DIR=$(CURDIR)/$(FLOW_WORK)/$(1)/results/asap7/$(call base_level,$(1))/base \
	  ECO_SOURCE_STAGE=5_route \
	  ECO_SDC=$(CURDIR)/constraints/$(call base_level,$(1)).sdc RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco run && \
	$$(call orfs,$(1),,$(or $($(1)_abstract),$(ABSTRACT))) FLOW_VARIANT=eco FLOW_PORT_HOLD_MARGIN= $(if $(filter %_compact,$(1)),FLOW_SCAN_HOLD_MARGIN= )$($(1)_eco_settings) do-6_report do-gds && \
	echo "$(1) eco $$$$(( $$$$(date +%s) - start )) s" >> $(STAMPS)/$(1)/runtime.txt
	@cp $$< $$@

.PHONY: $(1)-eco
$(1)-eco: $(STAMPS)/$(1)/eco.done
endef

# The top's ECO stage times it on the views of the routed partition and
# streams the routed partition's GDS into its own
# The compact partition's sign-off read its worst setup path 8 ps below the
# flow's extraction (run 020: +4.0 ps against -4.0 ps, at scan_out[6]), so
# its ECO stage swaps threshold voltages below 15 ps of setup slack, up to
# 15 ps
mps_part_compact_eco_settings := ECO_SETUP_TRIGGER=15 ECO_SETUP_MARGIN=15
# The compact top's ECO stage adds and resizes cells where its extraction
# reads a miss, and routes the level again: run 021's top missed hold by
# 6.55 ps at FF (SRAM ce_in of the sample buffer), which swaps cannot mend
mps_top_compact_eco_settings := ECO_REROUTE=1

mps_top_eco_after := mps_part/abstract.done mps_part/eco.done
mps_top_compact_eco_after := mps_part_compact/abstract.done mps_part_compact/eco.done

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Write the partition's views, one session a corner, because with several
# corners loaded the fast view gets the slow delays. Release 2.0 then holds
# each view's input constraints to the partition's budgets where those are
# tighter (scripts/view_budgets.py), so that the top, which is timed by the
# views, delivers every input within its budget in every placement: run 020's
# top, timed by the partition's own constraints, brought rst_n to u_part2
# 23.2 ps after its 400 ps budget, with 165.8 ps of slack left inside.
# Arguments: stamp name, source database, stamp it follows, views folder,
# partition level.
define abstract_rules
$(STAMPS)/$(5)/$(1).hash: FORCE $(STAMPS)/$(5)/$(3).done
	@{ grep -h -v -E '^\s*(#|//|$$$$)' flow/mps_top/abstract.tcl constraints/mps_part.sdc \
	     $(if $($(5)_view_budgets),scripts/view_budgets.py $($(5)_view_budgets)); \
	   echo $(notdir $(2)); cat $(STAMPS)/$(5)/$(3).done; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(STAMPS)/$(5)/$(1).done: $(STAMPS)/$(5)/$(1).hash $(STAMPS)/$(5)/$(3).done
	@echo "== $(5) $(1)"
	@mkdir -p $(4)
	@pids=""; for corner in $(ABSTRACT_CORNERS); do \
	  $$(call orfs,$(5)) WORK_HOME=$(CURDIR)/$(4)/work \
	    ABSTRACT_CORNER=$$$$corner ABSTRACT_SOURCE_DB=$(CURDIR)/$(2) ABSTRACT_DIR=$(CURDIR)/$(4) \
	    RUN_SCRIPT=$(CURDIR)/flow/mps_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner run \
	    > $(4)/abstract_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; \
	status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	grep -h 'clock insertion' $(4)/abstract_*.log; exit $$$$status
$(if $($(5)_view_budgets),	@for corner in $(ABSTRACT_CORNERS); do \
	  mv $(4)/mps_part_$$$$corner.lib $(4)/mps_part_$$$$corner.model.lib && \
	  python3 scripts/view_budgets.py $($(5)_view_budgets) $(4)/mps_part_$$$$corner.insertion \
	    $(4)/mps_part_$$$$corner.model.lib $(4)/mps_part_$$$$corner.lib || exit 1; \
	done
)	@cp $$< $$@

.PHONY: $(5)-$(1)
$(5)-$(1): $(STAMPS)/$(5)/$(1).done
endef

PART_RESULTS := $(FLOW_WORK)/mps_part/results/asap7/mps_part
$(eval $(call abstract_rules,abstract,$(PART_RESULTS)/eco/6_final.odb,eco,$(ABSTRACT),mps_part))
$(eval $(call abstract_rules,abstract_grt,$(PART_RESULTS)/base/5_1_grt.odb,grt,$(ABSTRACT_GRT),mps_part))

COMPACT_PART_RESULTS := $(FLOW_WORK)/mps_part_compact/results/asap7/mps_part
$(eval $(call abstract_rules,abstract,$(COMPACT_PART_RESULTS)/eco/6_final.odb,eco,$(ABSTRACT_COMPACT),mps_part_compact))
$(eval $(call abstract_rules,abstract_grt,$(COMPACT_PART_RESULTS)/base/5_1_grt.odb,grt,$(ABSTRACT_COMPACT_GRT),mps_part_compact))

# Figures and a picture of a placed level
define level_rules
.PHONY: $(1)-report $(1)-picture
$(1)-report: $(STAMPS)/$(1)/place.done
	REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_ROUTE=1 \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report
	grep '^figure' $(FLOW_WORK)/$(1)/logs/asap7/$(call base_level,$(1))/base/placed_report.log

$(1)-picture: $(STAMPS)/$(1)/place.done
	PICTURE_ODB=$(FLOW_WORK)/$(1)/results/asap7/$(call base_level,$(1))/base/3_place.odb PICTURE_PNG=$(FLOW_WORK)/$(1)/$(1)_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: FORCE
FORCE:

# CI: the partition through global placement, then its checks, in a work
# folder of its own. CI places with the flow's own settings and thread
# count, since without its timing and routability passes the placer
# diverged (GPL-0307) in the floorplan with 26 um bank channels.
CI_LEVEL := mps_part
CI_WORK := build/flow-ci
CI_CORES := 8
CI_RESULTS = $(CI_WORK)/$(CI_LEVEL)/results/asap7/$(call base_level,$(CI_LEVEL))/base
CI_SDC ?= constraints/$(call base_level,$(CI_LEVEL)).sdc

.PHONY: ci-flow ci-flow-check ci-flow-compact
ci-flow:
	$(MAKE) --no-print-directory FLOW_WORK=$(CI_WORK) NUM_CORES=$(CI_CORES) $(CI_LEVEL)-gp
	$(MAKE) --no-print-directory FLOW_WORK=$(CI_WORK) ci-flow-check

# Release 2.0's partition with the same checks, beside the one of 1.x. Its
# global placement is pinned to 4 threads in either case, so the other
# stages get 4 as well.
ci-flow-compact:
	$(MAKE) --no-print-directory CI_LEVEL=mps_part_compact CI_WORK=build/flow-ci-compact CI_CORES=4 ci-flow

# In shift, scan_en stays free: OpenSTA passes no edge through a clock gate
# whose SE is held at 1, and would call the gated registers unclocked.
ci-flow-check: FLOW_WORK := $(CI_WORK)
ci-flow-check:
	@mkdir -p $(CI_WORK)/checks
	@for mode in func:0 shift:1; do \
	  free=$${mode#*:}; mode=$${mode%:*}; \
	  echo "== flow checks, mode $$mode"; \
	  SIGNOFF_MODE=$$mode SCAN_EN_FREE=$$free CHECK_SDC=$(CI_SDC) \
	  CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/$(CI_LEVEL)/config.mk \
	  $(call orfs,$(CI_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl \
	    > $(CI_WORK)/checks/check_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(check|FLOW CHECK)' $(CI_WORK)/checks/check_$$mode.log; \
	  if grep -E "WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(CI_WORK)/checks/check_$$mode.log; then \
	    echo "FLOW CHECK FAIL: a constraint matches nothing (mode $$mode)"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^FLOW CHECK PASS' $(CI_WORK)/checks/check_$$mode.log; then \
	    echo "FLOW CHECK FAIL (mode $$mode), see $(CI_WORK)/checks/check_$$mode.log"; exit 1; fi; \
	done
	CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/$(CI_LEVEL)/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Floorplan and scan targets on the placed partition
.PHONY: check-floorplan
check-floorplan:
	CHECK_ODB=$(FLOW_WORK)/mps_part/results/asap7/mps_part/base/3_place.odb CHECK_CONFIG=flow/mps_part/config.mk CHECK_STAGE=legal \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(addprefix $(FLOW_WORK)/,$(LEVELS)) $(STAMPS)

# Continuous integration: model, cases, bench, mutants, flow and early checks
.PHONY: ci
ci:
	scripts/ci.sh

# Own checks and reports of both levels
-include flow/common/checks.mk flow/common/flat.mk flow/common/scan_sim.mk flow/common/function.mk \
  flow/common/handoff.mk flow/common/picture.mk flow/common/eco1.mk flow/common/grid.mk

# Release 2.0: both compact levels built from the sources and signed off,
# with one verdict line an item
.PHONY: signoff signoff-1.1
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

# Releases 1.0 and 1.1: both levels of 1.0 rebuilt, ECO 1 applied, and the
# three configurations of 1.1 signed off
signoff-1.1:
	NUM_CORES=$(NUM_CORES) scripts/signoff_1_1.sh

# Release: sign-off, the release bars of every level, then the hand-off views
.PHONY: release release-1.1
release:
	NUM_CORES=$(NUM_CORES) scripts/release.sh

release-1.1:
	NUM_CORES=$(NUM_CORES) scripts/release_1_1.sh
