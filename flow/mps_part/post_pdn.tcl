# mps_part after the grid

# Check the room in front of the bank pins
source [file join [file dirname [info script]] bank_pockets.tcl]
check_bank_pockets
