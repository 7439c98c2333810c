source flow/common/setup.tcl
source flow/common/macros.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl

read_technology
read_libraries
read_verilog $results/synth.v
link_design $design
read_sdc $::env(SDC_FILE)

# scan flops first, because they count in the starting utilization
swap_scan_flops scan_en

# area of the cells and SRAMs, and the row and site size
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# the fixed outline, in whole rows and sites
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
set sites [expr {round(($die_width - 2 * $core_margin) / $site_width)}]
if {abs($rows * $row_height + 2 * $core_margin - $die_height) > 1e-6 ||
    abs($sites * $site_width + 2 * $core_margin - $die_width) > 1e-6} {
  error "the outline $die_width x $die_height um is not whole rows and sites"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# the outline that the cluster's floorplan takes
set stream [open $results/outline.txt w]
puts $stream [format "die_width_um %.3f" $die_width]
puts $stream [format "die_height_um %.3f" $die_height]
puts $stream [format "aspect_ratio %.4f" [expr {$die_width / $die_height}]]
puts $stream [format "core_rows %d" $rows]
puts $stream [format "core_sites %d" $sites]
puts $stream [format "cell_and_sram_area_um2 %.1f" $cell_area]
puts $stream [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($rows * $row_height * $sites * $site_width)}]]
close $stream

source $platform/openRoad/make_tracks.tcl
set_layout_rules $min_routing_layer $max_routing_layer

set core [[ord::get_db_block] getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# The six SRAMs are told apart by master and by the unit that holds them.
# The first of each pair (low, or g_half[0]) holds the lower half of the
# word: weight rows 0 to 3, activations 0 to 3, result columns 0 and 1.
set weights [macro_pair fakeram_256x128 *]
set queues [macro_pair fakeregfile_128x64 *queue*]
set accumulators [macro_pair fakeregfile_128x64 *acc*]
lassign [macro_size [lindex $weights 0]] weight_width weight_height
lassign [macro_size [lindex $queues 0]] regfile_width regfile_height

# Weight SRAMs stand flush with the west and east edges and the north edge,
# pins inwards. Rows 0 to 3 sit in the north half of the array, so the west
# SRAM is turned to have its read port at its north end; the east one, for
# rows 4 to 7, keeps it at its south end.
place_fixed_macro [lindex $weights 0] $core_west [expr {$core_north - $weight_height}] R180
place_fixed_macro [lindex $weights 1] [expr {$core_east - $weight_width}] [expr {$core_north - $weight_height}] R0

# Queue SRAMs stand in a column on the array's west side, where activations
# enter the rows, with their read ports at their north ends. The channel in
# front of the west weight SRAM keeps its pins and first weight registers.
set queue_x [expr {$core_west + $weight_width + $weight_channel}]
place_fixed_macro [lindex $queues 0] $queue_x [expr {$core_north - $regfile_height}] R180
place_fixed_macro [lindex $queues 1] $queue_x [expr {[macro_edge [lindex $queues 0] south] - $regfile_height}] R180

# Accumulator SRAMs stand below the array's column outputs, at the outer
# ends of its two halves and facing each other, so that the accumulate and
# result logic lies between them under the columns that feed it, above a
# channel for the ports.
set array_west [expr {$queue_x + $regfile_width}]
set array_east [expr {$core_east - $weight_width}]
set accumulator_y [expr {$core_south + $port_channel}]
place_fixed_macro [lindex $accumulators 0] [expr {$array_west + $accumulator_gap}] $accumulator_y MY
place_fixed_macro [lindex $accumulators 1] [expr {$array_east - $accumulator_gap - $regfile_width}] $accumulator_y R0

# keep-outs: no rows and no placement within a halo of every macro
foreach macro [concat $weights $queues $accumulators] {
  create_blockage -region [list \
    [expr {max($core_west, [macro_edge $macro west] - $macro_halo)}] \
    [expr {max($core_south, [macro_edge $macro south] - $macro_halo)}] \
    [expr {min($core_east, [macro_edge $macro east] + $macro_halo)}] \
    [expr {min($core_north, [macro_edge $macro north] + $macro_halo)}]]
}
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 2_floorplan
