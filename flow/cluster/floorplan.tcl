source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl
read_verilog $::env(CLUSTER_NETLIST)
link_design mma_cluster
read_sdc $::env(CLUSTER_SDC)

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster mma_tile]
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Outline and tile pitch, fixed since RTL freeze (the derivation is in the
# plan, Floorplan): four tiles of 171.936 x 107.46 um a row at a pitch of
# 181.44 um, channels of 9.504 um, half a channel at the west and east ends,
# and a spine of 234 rows for 1,465 east-west wires on M4 and M6. Macro x
# positions are multiples of 0.576 um, where the tracks of M1, M3, M5 and M7
# repeat together, so the tile's pins fall on the cluster's tracks.
set column_grid 0.576
set tile_pitch 181.44
set channel 9.504
set margin 5.184
set row_height 0.27
set spine_height 63.18
set die_width 726.624
set die_height 278.1
if {abs($tile_width - 171.936) > 1e-6 || abs($tile_height - 107.46) > 1e-6} {
  error "the tile's abstract is $tile_width x $tile_height um, not the fixed 171.936 x 107.46 um"
}
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles
# Tile t lies in column t mod 4 from the west, tiles 0 to 3 above the spine
# and 4 to 7 below it, mirrored so that both rows face the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mma_tile"} {
    continue
  }
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> tile]} {
    error "unexpected tile instance [$inst getName]"
  }
  set x [expr {$margin + ($tile % 4) * $tile_pitch}]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# reorder SRAMs
# One row across the middle of the spine's east end, pins to the west where
# the combine logic writes them, each with a channel on its pin side for the
# pin escape and its registers. The band east of the row holds the output
# registers beside the output pins, and the bands above and below the row
# reach the pins of tiles 3 and 7.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 8} {
  error "expected 8 reorder SRAMs, found [llength $srams]"
}
set sram_channel 7.5
set output_band 12.0
set sram_pitch [expr {ceil(($sram_width + $sram_channel) / $column_grid) * $column_grid}]
set sram_east [expr {floor(($die_width - $output_band - $sram_width) / $column_grid) * $column_grid}]

# SRAM rows lie on multiples of 2.16 um, where cell rows and M4 tracks repeat
# together, so the SRAMs' M4 pins are on track.
set sram_y [expr {round(($spine_bottom + ($spine_height - $sram_height) / 2) / 2.16) * 2.16}]
set position 0
foreach name [lsort -dictionary -decreasing $srams] {
  set x [expr {$sram_east - $position * $sram_pitch}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr position
}

# rows
# Rows are cut around the macros. Beside the tiles only the middle channel of
# the lower row keeps rows, for the control port, clocks, resets and scan that
# enter there, and they stop short of the die's south edge, where the lowest
# rail would stand half outside. The other channels and the end strips carry
# wires only.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
set middle_channel_west [expr {$margin + $tile_pitch + $tile_width}]
set middle_channel_east [expr {$margin + 2 * $tile_pitch}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_west [ord::dbu_to_microns [$box xMin]]
  set row_south [ord::dbu_to_microns [$box yMin]]
  set row_north [ord::dbu_to_microns [$box yMax]]
  if {$row_south >= $spine_bottom && $row_north <= $spine_top} {
    continue
  }
  if {$row_north <= $spine_bottom && $row_south >= $halo && $row_west >= $middle_channel_west && $row_west < $middle_channel_east} {
    continue
  }
  odb::dbRow_destroy $row
}

# taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -tap_prefix tap_ \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -endcap_prefix endcap_ \
  -halo_width_x $halo \
  -halo_width_y $halo

# scan flops, which the chains join after the first placement
swap_spine_flops scan_en

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
