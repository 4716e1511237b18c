# Layer and wire parasitics of the top

source [file dirname [info script]]/../common/layer_rc.tcl

# Estimate clock wires on M6, since the top routes its clock on M6 and M7
set_wire_rc -clock -layer M6
