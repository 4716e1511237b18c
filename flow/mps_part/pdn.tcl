# mps_part power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source [file join [file dirname [info script]] straps.tcl]
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch $::m5_strap_pitch -offset $::m5_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: their M4 bars join the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 MY MX R180} -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

