-f build/checks/cells.f
tests/scan_macro_shells.sv
build/checks/scan/netlist.v
tests/scan_tile_tb.sv
