-f build/lockstep/cells.f
rtl/mma_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
tests/lockstep/ctl_axil_1_1.sv
tests/lockstep/ctl_axil_lockstep_tb.sv
