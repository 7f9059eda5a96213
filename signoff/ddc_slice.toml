include = "signoff/ddc_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ddc_slice.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# DROP-IN
# The slice is laid out again on all layers, so only what the chip sees is
# compared with the base layers of release 1.0.1, rebuilt from its RTL in
# base/ by the flow of that release.
[frozen]
start = "build/base/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the slice is a drop-in for releases 1.0.1 and 1.1: same ports, pin shapes, pin order and outline"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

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
reason = "asynchronous resets, each released through its own two-flop synchronizer and retimed by one more flop, and rst_n also holds the register port's handshake from its assertion until a two-flop release in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.access_request*", "u_register_file.access_done*"]
reason = "four-phase request and acknowledge between clk and reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_*", "u_register_file.access_read_data*"]
reason = "address, write data and read data are held while their qualifier is asserted"

# POWER
# Bumps of the chip's flip-chip array stand 43.2 um apart along each rail's M9
# straps and 48 um apart between rows, and the two rows are centred on the
# die's height. Each bump's 16 um pad lands on the strap under it, so it feeds
# the strap at five points over those 16 um.
[power]
# Power is taken on a busy swath: two frames of 256 rows, over the frames
# alone, not the table loading before them (specification, section Power).
workload = "test=workload +rows=256"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"
sources.VDD = [
  ["M9", 9.68, 26.32], ["M9", 9.68, 30.32], ["M9", 9.68, 34.32], ["M9", 9.68, 38.32], ["M9", 9.68, 42.32],
  ["M9", 52.88, 26.32], ["M9", 52.88, 30.32], ["M9", 52.88, 34.32], ["M9", 52.88, 38.32], ["M9", 52.88, 42.32],
  ["M9", 96.08, 26.32], ["M9", 96.08, 30.32], ["M9", 96.08, 34.32], ["M9", 96.08, 38.32], ["M9", 96.08, 42.32],
  ["M9", 139.28, 26.32], ["M9", 139.28, 30.32], ["M9", 139.28, 34.32], ["M9", 139.28, 38.32], ["M9", 139.28, 42.32],
  ["M9", 182.48, 26.32], ["M9", 182.48, 30.32], ["M9", 182.48, 34.32], ["M9", 182.48, 38.32], ["M9", 182.48, 42.32],
  ["M9", 225.68, 26.32], ["M9", 225.68, 30.32], ["M9", 225.68, 34.32], ["M9", 225.68, 38.32], ["M9", 225.68, 42.32],
  ["M9", 9.68, 74.32], ["M9", 9.68, 78.32], ["M9", 9.68, 82.32], ["M9", 9.68, 86.32], ["M9", 9.68, 90.32],
  ["M9", 52.88, 74.32], ["M9", 52.88, 78.32], ["M9", 52.88, 82.32], ["M9", 52.88, 86.32], ["M9", 52.88, 90.32],
  ["M9", 96.08, 74.32], ["M9", 96.08, 78.32], ["M9", 96.08, 82.32], ["M9", 96.08, 86.32], ["M9", 96.08, 90.32],
  ["M9", 139.28, 74.32], ["M9", 139.28, 78.32], ["M9", 139.28, 82.32], ["M9", 139.28, 86.32], ["M9", 139.28, 90.32],
  ["M9", 182.48, 74.32], ["M9", 182.48, 78.32], ["M9", 182.48, 82.32], ["M9", 182.48, 86.32], ["M9", 182.48, 90.32],
  ["M9", 225.68, 74.32], ["M9", 225.68, 78.32], ["M9", 225.68, 82.32], ["M9", 225.68, 86.32], ["M9", 225.68, 90.32],
]
sources.VSS = [
  ["M9", 28.68, 26.32], ["M9", 28.68, 30.32], ["M9", 28.68, 34.32], ["M9", 28.68, 38.32], ["M9", 28.68, 42.32],
  ["M9", 71.88, 26.32], ["M9", 71.88, 30.32], ["M9", 71.88, 34.32], ["M9", 71.88, 38.32], ["M9", 71.88, 42.32],
  ["M9", 115.08, 26.32], ["M9", 115.08, 30.32], ["M9", 115.08, 34.32], ["M9", 115.08, 38.32], ["M9", 115.08, 42.32],
  ["M9", 158.28, 26.32], ["M9", 158.28, 30.32], ["M9", 158.28, 34.32], ["M9", 158.28, 38.32], ["M9", 158.28, 42.32],
  ["M9", 201.48, 26.32], ["M9", 201.48, 30.32], ["M9", 201.48, 34.32], ["M9", 201.48, 38.32], ["M9", 201.48, 42.32],
  ["M9", 28.68, 74.32], ["M9", 28.68, 78.32], ["M9", 28.68, 82.32], ["M9", 28.68, 86.32], ["M9", 28.68, 90.32],
  ["M9", 71.88, 74.32], ["M9", 71.88, 78.32], ["M9", 71.88, 82.32], ["M9", 71.88, 86.32], ["M9", 71.88, 90.32],
  ["M9", 115.08, 74.32], ["M9", 115.08, 78.32], ["M9", 115.08, 82.32], ["M9", 115.08, 86.32], ["M9", 115.08, 90.32],
  ["M9", 158.28, 74.32], ["M9", 158.28, 78.32], ["M9", 158.28, 82.32], ["M9", 158.28, 86.32], ["M9", 158.28, 90.32],
  ["M9", 201.48, 74.32], ["M9", 201.48, 78.32], ["M9", 201.48, 82.32], ["M9", 201.48, 86.32], ["M9", 201.48, 90.32],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# HAND-OFF VIEWS
# The release's views are kept in handoff/ and must equal the ones that the
# final layout gives.
[[rebuilt]]
committed = "handoff/ddc_slice.lef"
built = "build/layout/handoff/ddc_slice.lef"

[[rebuilt]]
committed = "handoff/ddc_slice_ss.lib"
built = "build/layout/handoff/ddc_slice_ss.lib"

[[rebuilt]]
committed = "handoff/ddc_slice_ff.lib"
built = "build/layout/handoff/ddc_slice_ff.lib"

[[rebuilt]]
committed = "handoff/ddc_slice.v"
built = "build/layout/handoff/ddc_slice.v"

[[rebuilt]]
committed = "handoff/ddc_slice_*.sdc"
built = "build/layout/handoff/ddc_slice_*.sdc"

[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/layout/handoff/pin_order.txt"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/layout/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/spare_cells.txt"
built = "build/layout/handoff/spare_cells.txt"

# OWN CHECKS ON BAD INPUTS
# Each own check must fail once one built file of the copy is damaged.
[[fault]]
name = "slvt_share_over_limit"
build = "cp tests/cases/slvt_share_bad/netlist.v build/layout/final.v"
command = "make slvt-check"
says = "FAIL SLVT share"
needs = ["build/layout/final.v"]

[[fault]]
name = "utilization_out_of_band"
build = "cp tests/cases/utilization_bad/final.def build/layout/final.def"
command = "make utilization-check"
says = "FAIL utilization"
needs = ["build/layout/final.def"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 scripts/make_bad_netlist.py swap-scan build/layout/final.v build/layout/final.v.bad --scan-chains build/layout/scan_chains.txt && mv build/layout/final.v.bad build/layout/final.v"
command = "make scan-shift-check"
says = "scan shift failed on"
needs = ["build/layout/final.v"]

[[fault]]
name = "flop_off_chain"
build = "python3 scripts/make_bad_netlist.py add-flop build/layout/final.v build/layout/final.v.bad && mv build/layout/final.v.bad build/layout/final.v"
command = "make scan-shift-check"
says = "flops are on no scan chain"
needs = ["build/layout/final.v"]

[[fault]]
name = "register_reset_removed"
build = "python3 scripts/make_bad_netlist.py remove-reset build/layout/final.v build/layout/final.v.bad && mv build/layout/final.v.bad build/layout/final.v"
command = "make reset-x-check"
says = "unknown after the reset took effect"
needs = ["build/layout/final.v"]

[[fault]]
name = "aligner_data_moved"
build = "python3 scripts/make_bad_netlist.py move-data build/layout/final.v build/layout/final.v.bad && mv build/layout/final.v.bad build/layout/final.v"
command = "make gate-sim-check"
says = "MISMATCH run workload"
needs = ["build/layout/final.v"]

[[fault]]
name = "retiming_flop_bypassed"
build = "python3 scripts/make_bad_netlist.py bypass-retime build/layout/final.v build/layout/final.v.bad && mv build/layout/final.v.bad build/layout/final.v"
command = "make reset-fanout-check"
says = "outside the reset synchronizers"
needs = ["build/layout/final.v"]

[[fault]]
name = "latency_slow_clock"
build = "cp tests/cases/latency_slow_clock/func.sdc constraints/func.sdc"
command = "make latency-check"
says = "use less than 70% of the period"
needs = ["build/layout/final.odb", "build/layout/final.spef"]

[[fault]]
name = "pin_order_swapped"
build = '''sed -i -e 's/^cov_valid /swapped /' -e 's/^cov_sof /cov_valid /' -e 's/^swapped /cov_sof /' build/layout/handoff/pin_order.txt'''
command = "make view-check"
says = "west-to-east order differs"
needs = ["build/layout/handoff/ddc_slice.v"]

[[fault]]
name = "spare_inverter_resized"
build = '''sed -i -e 's/^\( *\)INVx1_ASAP7_75t_R spare_00_inv_0 /\1INVx2_ASAP7_75t_R spare_00_inv_0 /' build/layout/final.v'''
command = "make spare-check"
says = "spare_00_inv_0 is INVx2"
needs = ["build/layout/final.v"]

[[fault]]
name = "spare_inverter_moved"
build = '''sed -i -e 's/^\( *- spare_00_inv_0 [A-Za-z0-9_]* + [A-Z]* ( \)\([0-9]*\) /\1\2000 /' build/layout/final.def'''
command = "make spare-check"
says = "in the layout"
needs = ["build/layout/final.v", "build/layout/final.def"]

[[fault]]
name = "port_models_before_derates"
build = "cp build/layout/views_ss_raw.lib build/layout/handoff/ddc_slice_ss.lib && cp build/layout/views_ff_raw.lib build/layout/handoff/ddc_slice_ff.lib"
command = "make port-timing-check"
says = "PORT TIMING CHECK FAILED"
needs = ["build/layout/final.odb", "build/layout/final.spef"]
