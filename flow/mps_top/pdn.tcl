# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the band
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7 straps over the band and the partitions
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# M8 and M9 mesh under the bumps, M9 as the supply pins
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0

# Vias between the layers
# Space the V6 and V8 cuts wider than pdngen does, because its default arrays break the cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition M5 supply pins up to the M6 straps
define_pdn_grid -name partitions -macro -cells mps_part -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAM M4 supply bars up to the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
