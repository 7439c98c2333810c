-f tb/bench.f
tests/virus_rates_tb.sv
