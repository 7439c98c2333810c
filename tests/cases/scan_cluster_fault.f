-f build/checks/scan_cluster_fault/cells.f
tests/scan_macro_shells.sv
rtl/mma_pkg.sv
build/checks/scan_cluster_fault/tile.v
build/checks/scan_cluster_fault/tile_cut.v
build/checks/scan_cluster_fault/netlist.v
tests/scan_cluster_tb.sv
