# A load planted on one product register's output in the sixth tile copy.
# Only timing that sees the tile's own cells and wires can fail on it, so
# the run must fail setup at an endpoint in u_tile_5.
set_load 100 [get_nets -of_objects [get_pins {u_tile_5/u_array.g_column[2].g_cell[3].u_pe.product[7]$_DFF_P_/QN}]]
