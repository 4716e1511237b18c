# mps_part floorplan

set part_flow [file dirname [info script]]
source [file join $part_flow ../common/scan.tcl]

# Make every flop a scan flop, SE on scan_en
scan_swap scan_en

# Place the pins by edge
source [file join $part_flow pins.tcl]
