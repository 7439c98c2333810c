set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# One corner in the session, as for the tile's views, with the tile read as
# its view of the same corner. The constraints are the functional ones
# without the driving cell at the inputs, whose delay the model would
# otherwise count in every arc.
suppress_message STA 1212
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib*]
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty -corner $corner $::env(TILE_VIEW)
read_db $results/final.odb

# The constraints come after the parasitics, as at sign-off.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name mma_cluster_$corner $::env(VIEW_FILE)
