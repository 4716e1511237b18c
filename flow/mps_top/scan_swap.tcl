# Top scan flops

source [file join [file dirname [info script]] ../common/scan.tcl]

# Make every flop a scan flop, SE on scan_en
scan_swap scan_en
