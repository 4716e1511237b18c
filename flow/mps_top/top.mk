# mps_top flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= build/flow-top
TOP_CORES ?= 4
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_RESULTS = $(TOP_WORK)/results/asap7/mps_top/base
TOP_ABSTRACT = $(TOP_WORK)/abstract
PART_WORK ?= build/flow/mps_part
PART_RESULTS = $(PART_WORK)/results/asap7/mps_part/base

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mps_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  PART_ABSTRACT_DIR=$(CURDIR)/$(TOP_ABSTRACT) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# Partition abstract from its latest database, one session a corner
PART_DB = $(firstword $(wildcard $(addprefix $(PART_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

$(TOP_ABSTRACT)/mps_part_%.lib: $(PART_DB) flow/mps_top/abstract.tcl constraints/mps_part.sdc
	@test -n "$(PART_DB)" || { echo "No placed mps_part database in $(PART_RESULTS)"; exit 1; }
	@mkdir -p $(@D)
	@echo "== mps_part abstract, corner $*"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/mps_part/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_ABSTRACT)/work \
	  NUM_CORES=$(TOP_CORES) \
	  ABSTRACT_CORNER=$* \
	  ABSTRACT_SOURCE_DB=$(CURDIR)/$(PART_DB) \
	  ABSTRACT_DIR=$(CURDIR)/$(TOP_ABSTRACT) \
	  SCAN_EN_FREE=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/mps_top/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* \
	  run

$(TOP_ABSTRACT)/mps_part.lef: $(TOP_ABSTRACT)/mps_part_slow.lib $(TOP_ABSTRACT)/mps_part_fast.lib

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-picture top-clean
top-abstract: $(TOP_ABSTRACT)/mps_part.lef

# Top stages, each through ORFS
top-synth: top-abstract
	$(top_orfs) synth

top-floorplan: top-abstract
	$(top_orfs) floorplan

top-place: top-abstract
	@start=$$(date +%s); \
	$(top_orfs) place && \
	echo "mps_top place $$(( $$(date +%s) - start )) s" >> $(TOP_WORK)/runtime.txt

top-cts: top-place
	$(top_orfs) cts

# Layout picture of the placed top
top-picture: $(TOP_RESULTS)/3_place.odb
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mps_top/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(CURDIR)/$< PICTURE_BOXES=$(CURDIR)/$(TOP_WORK)/mps_top_place.boxes
	klayout -zz -r flow/mps_top/picture.py -rd boxes=$(TOP_WORK)/mps_top_place.boxes \
	  -rd png=$(TOP_WORK)/mps_top_place.png -rd small=$(TOP_WORK)/mps_top_place_small.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_ABSTRACT)
