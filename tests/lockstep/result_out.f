-f build/lockstep/cells.f
rtl/mma_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
tests/lockstep/result_out_1_1.sv
tests/lockstep/result_out_lockstep_tb.sv
