# mps_part flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW := $(PROJECT_DIR)/flow/mps_part
COMMON_FLOW := $(PROJECT_DIR)/flow/common

# Design
export PLATFORM = asap7
export DESIGN_NAME = mps_part
export DESIGN_NICKNAME = mps_part
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mps_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/part_*.sv)) \
                       $(PROJECT_DIR)/rtl/clock_gate.sv \
                       $(PROJECT_DIR)/rtl/sram_256x32.sv \
                       $(PROJECT_DIR)/rtl/mps_part.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/mps_part.sdc
export PART_SDC = $(SDC_FILE)

# Time the shift paths in the flow so that they get hold repair
export SCAN_EN_FREE = 1

# Libraries
# LVT first gives the flops and clock buffers, and RVT serves paths with
# slack at less leakage. SLVT is left out, so the 25% SLVT limit holds by
# construction.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl

# Synthesis
# The kit's adder map gives ripple-carry chains of FAx1, which miss the
# bank read path by 370 ps. Without it, adders are built as prefix trees.
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.68
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.5 1.08
export POST_FLOORPLAN_TCL = $(PART_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PART_FLOW)/post_pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
# The lane regions need 0.62 to 0.66 once the timing-driven placer has
# inflated their critical cells, and at 0.62 and 0.66 the placer diverged
# (GPL-0305)
export PLACE_DENSITY = 0.70
# With one rectangle a lane, the placer stopped on a divergence at its
# default step coefficient of 1.05 (GPL-0307). At 1.02 it went back to its
# snapshot at overflow 0.195 and finished (run 006).
export MAX_PLACE_STEP_COEF = 1.02
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(PART_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PART_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair margins
# Setup repair aims 20 ps past zero to cover the spread between placement
# parasitics and extracted ones. Hold repair aims 15 ps past zero, since
# hold inside a block reads 4 to 6 ps worse in flat timing than alone and
# the estimate before routing reads fast-corner wires short.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Slew repair aims 20% under the 320 ps limit, since run 005 found 216
# pins over it at SS on extracted wires
export SLEW_MARGIN = 20
