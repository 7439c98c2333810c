-f build/md_tests/bist_netlist/cells.f
build/md_tests/models/fakeram_256x128.sv
build/md_tests/models/fakeregfile_128x64.sv
build/md_tests/models/fakeregfile_64x64.sv
tests/bist_sram_models.sv
build/md_tests/netlist_fault/tile.v
build/md_tests/bist_netlist/netlist.v
tests/march_diagnosis_tb.sv
