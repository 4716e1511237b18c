# mps_top flow settings

export DESIGN_NAME = mps_top
export DESIGN_NICKNAME = mps_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Partition abstract, one Liberty view a corner
export PART_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/flow/abstract
PART_LEF = $(PART_ABSTRACT_DIR)/mps_part.lef
PART_SLOW_LIB = $(PART_ABSTRACT_DIR)/mps_part_slow.lib
PART_FAST_LIB = $(PART_ABSTRACT_DIR)/mps_part_fast.lib

# Partition layout, merged into the top's GDS
export PART_GDS ?= $(PROJECT_ROOT)/build/flow/mps_part/results/asap7/mps_part/eco/6_final.gds
export ADDITIONAL_GDS = $(PART_GDS)

# SRAMs of the sample buffer and the path table
SRAM_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PART_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PART_SLOW_LIB)

# Design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mps_pkg.sv \
                       $(PROJECT_ROOT)/rtl/mps_top.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv)) \
                       $(PROJECT_ROOT)/rtl/sram_256x128.sv \
                       $(PROJECT_ROOT)/rtl/sram_256x64.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/mps_top.sdc
export TOP_SDC = $(SDC_FILE)

# Time the shift paths in the flow so that they get hold repair
export SCAN_EN_FREE = 1

# Libraries
# LVT first gives the flops and clock buffers. SLVT is left out, so the
# 25% SLVT limit holds by construction.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_FAST_LIB)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/map_registers.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export BUMP_SOURCES = $(PROJECT_ROOT)/signoff/mps_top_bumps.toml
export MAX_ROUTING_LAYER = M7

# Routing
# Clock nets go on M6 and M7: the trunk runs north on M7 and along the band
# on M6, and the H uses both, above the partitions' own M1 to M5.
export CLOCK_ROUTING_LAYERS = M6-M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/htree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Internal clock insertion of the partition from the plan, used until its
# abstract is written from a database with a clock tree
export PART_INSERTION_PS = 250

# The specification's limit on clock insertion at any flop or SRAM, in ps
export INSERTION_LIMIT_PS = 595

# Repair margins
# Hold repair aims 15 ps past zero, as in the partition, for the flat-timing
# loss and the parasitics that global route estimates low at the fast corner.
export HOLD_SLACK_MARGIN = 15

# Hold repair aims 15 ps further on paths from the data inputs, since run 009
# lost up to 27 ps of hold slack on these port nets after global route and
# missed hold by 3.6 ps at scan_in[7]
export FLOW_PORT_HOLD_MARGIN = 15

# Slew repair aims 20% under the 320 ps limit, as in the partition: on
# extracted wires run 008 found 21 inputs at 326.9 ps at SS on net4629,
# which one BUFx6f (place4629) drives to 112 loads
export SLEW_MARGIN = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
