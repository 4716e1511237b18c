# mps_part scan chains and guide release

set part_flow [file dirname [info script]]
source [file join $part_flow ../common/scan.tcl]

# Stitch eight chains by location, each scan_out behind a buffer
scan_stitch 8 {scan_in[%d]} {scan_out[%d]} BUFx4_ASAP7_75t_L

# Drop the lane regions, so that repair and legalization move cells freely
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Put the cells added since the grid on the supplies
global_connect
