# mps_top flow settings, release 2.0

include $(dir $(lastword $(MAKEFILE_LIST)))../mps_top/config.mk

# RTL of release 1.1, from the patched copy that make eco1-sources writes
ECO1_RTL := $(PROJECT_ROOT)/build/eco1/src/rtl
export VERILOG_FILES = $(ECO1_RTL)/mps_pkg.sv \
                       $(ECO1_RTL)/mps_top.sv \
                       $(sort $(wildcard $(ECO1_RTL)/top_*.sv)) \
                       $(ECO1_RTL)/sram_256x128.sv \
                       $(ECO1_RTL)/sram_256x64.sv

# Layout of the compact partition
export PART_GDS = $(PROJECT_ROOT)/build/flow/mps_part_compact/results/asap7/mps_part/eco/6_final.gds

# Floorplan
# The channel is an odd multiple of 0.216 um and the band an odd multiple of
# 1.08 um, so that every copy stands on the 0.432 x 2.16 um grid. The band
# keeps its height and the floorplan stops rather than grow it.
export TOP_CHANNEL = 9.72
export TOP_BAND = 96.12
export TOP_BAND_GROW = 0
export TOP_PART_GRID = 0.432 2.16
export BUMP_SOURCES = $(PROJECT_ROOT)/signoff/mps_top_compact_bumps.toml

# Clock tree
# The arm buffers stand at the taps, so that the arms are routed with the
# bar on the clock layers
export HTREE_ARMS_AT_TAPS = 1

# scan_en is timed in mode shift, so its hold is repaired after the clock
# tree and in the ECO stage
export SCAN_EN_HOLD_REPAIR = 1
