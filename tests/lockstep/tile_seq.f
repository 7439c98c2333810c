-f build/lockstep/cells.f
rtl/mma_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
tests/lockstep/tile_seq_1_1.sv
tests/lockstep/tile_seq_lockstep_tb.sv
