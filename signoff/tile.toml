include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.sdc"]

# Every tile port is registered inside the tile. The spine takes 60% of the
# period outside in function and 2 ns of the 10 ns in shift, as at the
# cluster's test pins.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_req_addr[0]", "cfg_req_addr[1]"]
reason = "accesses are whole words, so the two low address bits are ignored"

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

# Virus power with the clock gates of release 2.0: the cluster's goal, less
# the spine's own power, over eight tiles.
[[goal]]
figure = "power_mw"
max = 73.5
