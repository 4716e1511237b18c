# Taps and end caps

# Drop row pieces under 14 um beside macros, because tapcell leaves them without taps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Report what is left of the rows
set rows [[ord::get_db_block] getRows]
puts "Rows after cutting: [llength $rows]"
