rtl/mma_pkg.sv
-y build/md_tests/rtl_fault
-y rtl
+libext+.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build/md_tests/models/fakeram_256x128.sv
build/md_tests/models/fakeregfile_128x64.sv
build/md_tests/models/fakeregfile_64x64.sv
tests/bist_sram_models.sv
tests/march_diagnosis_tb.sv
