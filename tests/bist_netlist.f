-f build/checks/bist_netlist/cells.f
build/checks/bist_netlist/models/fakeram_256x128.sv
build/checks/bist_netlist/models/fakeregfile_128x64.sv
build/checks/bist_netlist/models/fakeregfile_64x64.sv
tests/bist_sram_models.sv
build/checks/bist_netlist/tile.v
build/checks/bist_netlist/netlist.v
tests/bist_netlist_tb.sv
