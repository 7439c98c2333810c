-f build/lockstep/cells.f
rtl/mma_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
tests/lockstep/dispatch_1_1.sv
tests/lockstep/dispatch_lockstep_tb.sv
