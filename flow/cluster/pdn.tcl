read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/bumps.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and spine straps
# The spine's own load is light, so M5 and M6 are kept sparse there to leave
# tracks to the east-west buses. M5 still has a strap of each net in every
# 5.4 um, so that the rows of the middle channel reach both nets.
define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -pitch 10.8 -offset 2.0

# The rows in the channels between the reorder SRAMs are 5.6 um long, and
# at the spine's pitch a rail there can end 4 um from its nearest strap,
# where the SRAMs' clock buffers stand. Over the row of SRAMs and 8 um to
# either side, M5 has a strap of each net every 2.16 um.
set sram_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend sram_boxes [$inst getBBox]
  }
}
set sram_row_west [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $sram_boxes { $box xMin }]]] - 8.0}]
set sram_row_east [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $sram_boxes { $box xMax }]]] + 8.0}]
set dense_pitch 2.16
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -pitch $dense_pitch -offset [expr {$sram_row_west + 0.54}] \
  -number_of_straps [expr {int(($sram_row_east - $sram_row_west) / $dense_pitch)}]

# upper straps
# M7 crosses the tiles' M6 pins, each net every 10 um. M8 and M9 carry power
# only, so their straps are as wide as the layer allows. Each net has a
# strap every 6.25 um, eight to a bump pitch, placed a quarter pitch to
# either side of the bump lattice, so that a pad of 20 um holds three straps
# of its own net each way and so nine feed points.
lassign [bump_lattice] columns rows bump_west bump_south
set m7_width 0.544
set m7_pitch 10.0
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0 \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -starts_with POWER
set upper_width 2.0
set upper_pitch [expr {$bump_pitch / 8}]
set m8_offset [expr {fmod($bump_south - $upper_pitch / 4 + 2 * $bump_pitch, $upper_pitch)}]
set m9_offset [expr {fmod($bump_west - $upper_pitch / 4 + 2 * $bump_pitch, $upper_pitch)}]
add_pdn_stripe -grid cluster -layer M8 -width $upper_width -pitch $upper_pitch -offset $m8_offset \
  -spacing [expr {$upper_pitch / 2 - $upper_width}] -starts_with POWER
add_pdn_stripe -grid cluster -layer M9 -width $upper_width -pitch $upper_pitch -offset $m9_offset \
  -spacing [expr {$upper_pitch / 2 - $upper_width}] -starts_with POWER

# vias
# Cut pitches on M6 to M7 and M8 to M9 keep the via arrays within the kit's
# cut spacing, which pdngen's default arrays break.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's M6 straps are its supply pins, and the cluster's M7 straps run
# across them.
define_pdn_grid -name tile -macro -cells mma_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# reorder SRAMs
# Their supply pins are M4 bars across the macro. The row of eight draws
# 68 mW under the virus load from a small area, so it has a dense grid of
# its own from M5 up to M7, which joins the cluster's M8 straps.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width $m7_width -pitch 2.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# pins
# Pins are placed once the grid stands, so that none lands on a strap.
# Source ports on the west edge and output ports on the east edge, within the
# spine, each port's pins together. Control, clocks, resets and test in the
# middle channel of the lower row, where the clock trees start.
proc tile_box {index} {
  set box [[[ord::get_db_block] findInst u_tile_$index] getBBox]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }
}
set spine_bottom [lindex [tile_box 4] 3]
set spine_top [lindex [tile_box 0] 1]
set middle_channel_west [lindex [tile_box 5] 2]
set middle_channel_east [lindex [tile_box 6] 0]
set west_ports {}
set east_ports {}
set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match src* $name]} {
    lappend west_ports $name
  } elseif {[string match out* $name]} {
    lappend east_ports $name
  } else {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $east_ports -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $south_ports -region bottom:$middle_channel_west-$middle_channel_east
for {set port 0} {$port < 4} {incr port} {
  foreach prefix {src out} {
    set_io_pin_constraint -group -pin_names [lsearch -all -inline -glob [concat $west_ports $east_ports] $prefix$port*]
  }
}

# Pins stand two tracks apart, since at one track their vias crowd the
# edge and detailed routing left 124 faults there in a trial.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def

# feed points
write_bump_map $::env(RESULTS_DIR)/bumps
write_power_sources $::env(POWER_SOURCES)
