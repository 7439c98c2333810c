include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml"]
design = "designs/cluster.json"
related_clocks = [["clk", "clk_ctl"]]

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Ports that the specification gives no functional budget. The tester drives
# and reads the scan ports only in shift, so in function they get a token
# 200 ps outside. Clocks and resets need only their driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through two flip-flops on clk, followed by two more that every core register sees"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n"]
to = ["u_control_reset.sync_n"]
modes = ["func"]
reason = "rst_ctl_n is asserted asynchronously and released through two flip-flops on clk_ctl; every control register takes it from two more plain flip-flops, and the first two reach nothing else but the masks of the five ready and valid output ports"

[[allow]]
what = "unread_input"
names = ["ctl_araddr[0]", "ctl_araddr[1]", "ctl_awaddr[0]", "ctl_awaddr[1]"]
reason = "control accesses are whole words, so the two low address bits are ignored"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=virus,seed=4"
# the steady stream only, not the weight loading before it
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[macro]]
name = "mma_tile"
lef = "build/tile/mma_tile.lef"
gds = "build/tile/final.gds"
# the tile's sign-off views, whose timer times a gate's inputs that carry
# one signal one at a time; the layout views, which the cluster's synthesis
# and layout read, are those of release 1.0
lib = { slow = "build/tile/views/mma_tile_slow.lib", typical = "build/tile/views/mma_tile_typical.lib", fast = "build/tile/views/mma_tile_fast.lib" }

# virus power with the clock gates of release 2.0, 6% below release 1.1
[[goal]]
figure = "power_mw"
max = 692.4
