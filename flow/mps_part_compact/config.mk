# mps_part flow settings, release 2.0

include $(dir $(lastword $(MAKEFILE_LIST)))../mps_part/config.mk

# Outline
# The width is an odd multiple of 0.216 um and the height an odd multiple of
# 1.08 um, so that every copy, mirrored or not, puts its M4 and M5 pins on the
# top's tracks and its rows on the top's rows (plan, section Release 2.0
# outline). The core keeps the 1.08 um margin of release 1.0.
PART_WIDTH ?= 147.960
PART_HEIGHT ?= 124.200
export CORE_UTILIZATION =
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(PART_WIDTH) - $(CORE_MARGIN), $(PART_HEIGHT) - $(CORE_MARGIN) }')

# Hold repair of the scan inputs
# scan_en is timed in mode shift, so its hold is repaired after the clock
# tree, and the paths from scan_en and scan_in get 15 ps more hold margin in
# the flow, since run 017's sign-off read them 13 ps below the flow's own
# extraction
export SCAN_EN_HOLD_REPAIR = 1
export FLOW_SCAN_HOLD_MARGIN = 15

# Output hold budget of -10 ps, which covers the next copy's input minimum
export PART_OUTPUT_MIN = -10

# Outputs timed into 45 fF, which covers the wire of every hop and reader
export PART_OUTPUT_LOAD = 45
