# the tile's settings with a 1.5:1 die (161.19 um wide), signals let up to M7 and a single
# scan chain
source flow/tile/settings.tcl
set die_width 161.19
set max_routing_layer M7
set scan_chains 1
