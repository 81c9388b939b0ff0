include = ["signoff/snowfinch_mce.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pnr/1_synth_flat.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# clk and cfg_clk are asynchronous; resets enter through synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain"

# scan is stitched on the placed database
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before placement and are stitched by location after it; functional mode holds both controls low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the last scan chain passes from cfg_clk flops to clk flops"

[power]
mode = "func"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_crossing.config_request", "cfg_crossing.status_acknowledge", "core_config.config_acknowledge", "core_config.release_count[5]", "core_config.status_request"]
reason = "request and acknowledge levels of the configuration and status handshakes, and the core's running flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_crossing.config_held"]
to = ["core_config.shadow"]
reason = "configuration words stay stable from the request until the acknowledge, and the core loads its shadow registers only on a change of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_config.status_held"]
to = ["cfg_crossing.status_word"]
reason = "status words stay stable from the request until the acknowledge, and the configuration side loads them only on a change of its synchronized request"

# the check pairs registers by name, and a merged pair across these two vectors leaves it without partners
[[retimed]]
registers = ["delay_ring.write_macro", "delay_ring.read_macro"]
reason = "synthesis merges write and read macro select bits whose next states are equal (opt_merge), so read_macro[2] survives as write_macro[1]; the pointers then rest on the random runs"
