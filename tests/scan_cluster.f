-f build/checks/scan_cluster/cells.f
tests/scan_macro_shells.sv
rtl/mma_pkg.sv
build/checks/scan_cluster/tile.v
build/checks/scan_cluster/netlist.v
tests/scan_cluster_tb.sv
