# Outline, fixed since RTL freeze: the 1.6:1 die whose core the frozen
# netlist's cells, scan flops included, and SRAMs filled to 54% (the
# derivation is in the plan, Floorplan). The port edge is at the south.
set die_width 171.936
set die_height 107.46
set core_margin 0.27

# macros
set macro_halo 2.0
set weight_channel 20.0
set accumulator_gap 4.0
set port_channel 6.0

# pins
set pin_layer M5
set pin_spacing_tracks 4

# layers
set min_routing_layer M2
set max_routing_layer M6
set pin_edge bottom

# grid: rails on M1 and M2, straps on M5 and M6, the M6 straps are the pins
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set strap_pitch 5.4

# register file pairs, and the reach of a row end's straps
set regfile_strap_pitch 1.08
set regfile_strap_offset 0.3
set row_end_reach 0.8

# scan
set scan_chains 2
set scan_columns 12

# placement
set placement_density 0.70
set tap_distance 25

# clock tree, in ps: strong low-threshold buffers, wires estimated on M5
set clock_min_routing_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40

# Repairs keep 10 ps of hold in hand, because hold inside the tile reads
# a few ps worse in flat timing of the cluster than in the tile alone.
set hold_margin 10

# fill: plain fillers and the kit's decoupling cells, in both flavours
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
