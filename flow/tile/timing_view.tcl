source flow/common/setup.tcl
source flow/tile/settings.tcl

# One corner in the session: with several, the fast view would take the
# slow corner's clock to output. The constraints are read in mode views,
# without the driving cell at the inputs, whose delay the model would
# otherwise count in every arc.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::env(TILE_SDC_MODE) views
read_libraries $corner
read_db $results/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/mma_tile.spef

write_timing_model -corner $corner -library_name mma_tile_$corner $::env(VIEW_FILE)
