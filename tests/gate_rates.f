-f tb/bench.f
tests/gate_rates_tb.sv
