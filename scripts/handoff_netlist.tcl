# Hand-off netlists and abstract of one level

set odb $::env(HANDOFF_ODB)
puts "handoff: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Collect the physical-only masters in use: fill, tap and decap cells,
# which have no signal pin
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
set physical {}
dict for {master count} $used {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    lappend physical [$master getName]
    puts "handoff: physical-only [$master getName] ([$master getType]), $count instances"
  }
}
if {![llength $physical]} { error "[$block getName] holds no fill, tap or decap cell" }

# Write the netlist for LVS and placement, with power pins, and the one
# for equivalence without physical-only cells
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_PHYSICAL)
puts "handoff: wrote $::env(HANDOFF_NETLIST_PHYSICAL)"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST_LOGIC)
puts "handoff: wrote $::env(HANDOFF_NETLIST_LOGIC)"

# Write the abstract where asked
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  # Obstruct the whole outline, as the partition's abstract does, because
  # bloating alone stops at the bounding box of the shapes. The database is
  # not written back.
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote $::env(HANDOFF_LEF)"
}

puts "HANDOFF DONE"
