include = ["signoff/dcoh.limits.toml", "signoff/dcoh.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/dcoh.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Power: the workload run and the package's bumps
[power]
workload = "test=workload"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge"]
reason = "four-phase handshake of the AHB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.cross_addr", "u_ahb_bridge.cross_write", "u_ahb_bridge.cross_wdata", "u_ahb_bridge.cross_rdata"]
reason = "held stable from before the request rises until after the acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["u_rst_sync.held_n"]
reason = "the main domain's released reset enters the AHB side through a reset-style synchronizer (asynchronous set of main-in-reset, release after two hclk edges)"
