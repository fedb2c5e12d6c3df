source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# one corner a session, so that no view takes another corner's clock arrival
set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

read_db $::env(TILE_VIEW_ODB)

# The SDC has no set_driving_cell. write_timing_model keeps a driving cell when it sets the port delays
# aside, and the one on the clock port would add its delay to every arc and hide hold at the top.
read_sdc $::env(TILE_VIEW_SDC)

if {[file exists $::env(TILE_VIEW_SPEF)]} {
  read_spef $::env(TILE_VIEW_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
# the top adds the source latency of its own tree
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name skarn_tile_$corner $::env(TILE_VIEW_DIR)/skarn_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_DIR)/skarn_tile_$corner.lef
