include = "signoff/ddc_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ddc_slice.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, each released through its own two-flop synchronizer and retimed by one more flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.access_request*", "u_register_file.access_done*"]
reason = "four-phase request and acknowledge between clk and reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_*", "u_register_file.access_read_data*"]
reason = "address, write data and read data are held while their qualifier is asserted"

# POWER
# Bumps of the chip's flip-chip array, 43.2 um apart along each rail's M9
# straps and 48 um between rows, feed the block at these points. The two rows
# are centred on the die's height.
[power]
sources.VDD = [["M9", 9.68, 34.32], ["M9", 52.88, 34.32], ["M9", 96.08, 34.32], ["M9", 139.28, 34.32], ["M9", 182.48, 34.32], ["M9", 225.68, 34.32], ["M9", 9.68, 82.32], ["M9", 52.88, 82.32], ["M9", 96.08, 82.32], ["M9", 139.28, 82.32], ["M9", 182.48, 82.32], ["M9", 225.68, 82.32]]
sources.VSS = [["M9", 28.68, 34.32], ["M9", 71.88, 34.32], ["M9", 115.08, 34.32], ["M9", 158.28, 34.32], ["M9", 201.48, 34.32], ["M9", 28.68, 82.32], ["M9", 71.88, 82.32], ["M9", 115.08, 82.32], ["M9", 158.28, 82.32], ["M9", 201.48, 82.32]]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
