include = "signoff/ddc_slice_7x7.limits.toml"
design = "designs/ddc_slice_7x7.json"
patience = 4

[files]
synth = "build/ddc_slice_7x7/synth/ddc_slice_7x7.v"
def = "build/ddc_slice_7x7/layout/final.def"
gds = "build/ddc_slice_7x7/layout/final.gds"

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
# die's height (y = 25.275 and 73.275 um). Each bump's 16 um pad lands on the
# strap under it, so it feeds the strap at five points over those 16 um.
[power]
# Power is taken on a busy swath: two frames of 256 rows, over the frames
# alone, not the table loading before them (specification, section Power).
workload = "test=workload +rows=256"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"
sources.VDD = [
  ["M9", 9.68, 17.275], ["M9", 9.68, 21.275], ["M9", 9.68, 25.275], ["M9", 9.68, 29.275], ["M9", 9.68, 33.275],
  ["M9", 52.88, 17.275], ["M9", 52.88, 21.275], ["M9", 52.88, 25.275], ["M9", 52.88, 29.275], ["M9", 52.88, 33.275],
  ["M9", 96.08, 17.275], ["M9", 96.08, 21.275], ["M9", 96.08, 25.275], ["M9", 96.08, 29.275], ["M9", 96.08, 33.275],
  ["M9", 139.28, 17.275], ["M9", 139.28, 21.275], ["M9", 139.28, 25.275], ["M9", 139.28, 29.275], ["M9", 139.28, 33.275],
  ["M9", 182.48, 17.275], ["M9", 182.48, 21.275], ["M9", 182.48, 25.275], ["M9", 182.48, 29.275], ["M9", 182.48, 33.275],
  ["M9", 9.68, 65.275], ["M9", 9.68, 69.275], ["M9", 9.68, 73.275], ["M9", 9.68, 77.275], ["M9", 9.68, 81.275],
  ["M9", 52.88, 65.275], ["M9", 52.88, 69.275], ["M9", 52.88, 73.275], ["M9", 52.88, 77.275], ["M9", 52.88, 81.275],
  ["M9", 96.08, 65.275], ["M9", 96.08, 69.275], ["M9", 96.08, 73.275], ["M9", 96.08, 77.275], ["M9", 96.08, 81.275],
  ["M9", 139.28, 65.275], ["M9", 139.28, 69.275], ["M9", 139.28, 73.275], ["M9", 139.28, 77.275], ["M9", 139.28, 81.275],
  ["M9", 182.48, 65.275], ["M9", 182.48, 69.275], ["M9", 182.48, 73.275], ["M9", 182.48, 77.275], ["M9", 182.48, 81.275],
]
sources.VSS = [
  ["M9", 28.68, 17.275], ["M9", 28.68, 21.275], ["M9", 28.68, 25.275], ["M9", 28.68, 29.275], ["M9", 28.68, 33.275],
  ["M9", 71.88, 17.275], ["M9", 71.88, 21.275], ["M9", 71.88, 25.275], ["M9", 71.88, 29.275], ["M9", 71.88, 33.275],
  ["M9", 115.08, 17.275], ["M9", 115.08, 21.275], ["M9", 115.08, 25.275], ["M9", 115.08, 29.275], ["M9", 115.08, 33.275],
  ["M9", 158.28, 17.275], ["M9", 158.28, 21.275], ["M9", 158.28, 25.275], ["M9", 158.28, 29.275], ["M9", 158.28, 33.275],
  ["M9", 28.68, 65.275], ["M9", 28.68, 69.275], ["M9", 28.68, 73.275], ["M9", 28.68, 77.275], ["M9", 28.68, 81.275],
  ["M9", 71.88, 65.275], ["M9", 71.88, 69.275], ["M9", 71.88, 73.275], ["M9", 71.88, 77.275], ["M9", 71.88, 81.275],
  ["M9", 115.08, 65.275], ["M9", 115.08, 69.275], ["M9", 115.08, 73.275], ["M9", 115.08, 77.275], ["M9", 115.08, 81.275],
  ["M9", 158.28, 65.275], ["M9", 158.28, 69.275], ["M9", 158.28, 73.275], ["M9", 158.28, 77.275], ["M9", 158.28, 81.275],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# HAND-OFF VIEWS
# The derivative's views are kept in a hand-off folder of their own and must
# equal the ones that its final layout gives.
[[rebuilt]]
committed = "handoff/ddc_slice_7x7/ddc_slice_7x7.lef"
built = "build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7.lef"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/ddc_slice_7x7_ss.lib"
built = "build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7_ss.lib"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/ddc_slice_7x7_ff.lib"
built = "build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7_ff.lib"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/ddc_slice_7x7.v"
built = "build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7.v"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/ddc_slice_7x7_*.sdc"
built = "build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7_*.sdc"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/pin_order.txt"
built = "build/ddc_slice_7x7/layout/handoff/pin_order.txt"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/scan_chains.txt"
built = "build/ddc_slice_7x7/layout/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/ddc_slice_7x7/spare_cells.txt"
built = "build/ddc_slice_7x7/layout/handoff/spare_cells.txt"

# OWN CHECKS ON BAD INPUTS
# Each own check must fail once one built file of the copy is damaged.
[[fault]]
name = "slvt_share_over_limit"
build = "cp tests/cases/slvt_share_bad/netlist.v build/ddc_slice_7x7/layout/final.v"
command = "make LEVEL=ddc_slice_7x7 slvt-check"
says = "FAIL SLVT share"
needs = ["build/ddc_slice_7x7/layout/final.v"]

[[fault]]
name = "utilization_out_of_band"
build = "cp tests/cases/utilization_bad/final.def build/ddc_slice_7x7/layout/final.def"
command = "make LEVEL=ddc_slice_7x7 utilization-check"
says = "FAIL utilization"
needs = ["build/ddc_slice_7x7/layout/final.def"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 scripts/make_bad_netlist.py swap-scan build/ddc_slice_7x7/layout/final.v build/ddc_slice_7x7/layout/final.v.bad --scan-chains build/ddc_slice_7x7/layout/scan_chains.txt && mv build/ddc_slice_7x7/layout/final.v.bad build/ddc_slice_7x7/layout/final.v"
command = "make LEVEL=ddc_slice_7x7 scan-shift-check"
says = "scan shift failed on"
needs = ["build/ddc_slice_7x7/layout/final.v"]

[[fault]]
name = "flop_off_chain"
build = "python3 scripts/make_bad_netlist.py add-flop build/ddc_slice_7x7/layout/final.v build/ddc_slice_7x7/layout/final.v.bad && mv build/ddc_slice_7x7/layout/final.v.bad build/ddc_slice_7x7/layout/final.v"
command = "make LEVEL=ddc_slice_7x7 scan-shift-check"
says = "flops are on no scan chain"
needs = ["build/ddc_slice_7x7/layout/final.v"]

[[fault]]
name = "register_reset_removed"
build = "python3 scripts/make_bad_netlist.py remove-reset build/ddc_slice_7x7/layout/final.v build/ddc_slice_7x7/layout/final.v.bad && mv build/ddc_slice_7x7/layout/final.v.bad build/ddc_slice_7x7/layout/final.v"
command = "make LEVEL=ddc_slice_7x7 reset-x-check"
says = "unknown after the reset took effect"
needs = ["build/ddc_slice_7x7/layout/final.v"]

[[fault]]
name = "aligner_data_moved"
build = "python3 scripts/make_bad_netlist.py move-data build/ddc_slice_7x7/layout/final.v build/ddc_slice_7x7/layout/final.v.bad && mv build/ddc_slice_7x7/layout/final.v.bad build/ddc_slice_7x7/layout/final.v"
command = "make LEVEL=ddc_slice_7x7 gate-sim-check"
says = "MISMATCH run workload"
needs = ["build/ddc_slice_7x7/layout/final.v"]

[[fault]]
name = "retiming_flop_bypassed"
build = "python3 scripts/make_bad_netlist.py bypass-retime build/ddc_slice_7x7/layout/final.v build/ddc_slice_7x7/layout/final.v.bad && mv build/ddc_slice_7x7/layout/final.v.bad build/ddc_slice_7x7/layout/final.v"
command = "make LEVEL=ddc_slice_7x7 reset-fanout-check"
says = "outside the reset synchronizers"
needs = ["build/ddc_slice_7x7/layout/final.v"]

[[fault]]
name = "latency_slow_clock"
build = "cp tests/cases/latency_slow_clock/func.sdc constraints/func.sdc"
command = "make LEVEL=ddc_slice_7x7 latency-check"
says = "use less than 70% of the period"
needs = ["build/ddc_slice_7x7/layout/final.odb", "build/ddc_slice_7x7/layout/final.spef"]

[[fault]]
name = "pin_order_swapped"
build = '''sed -i -e 's/^cov_valid /swapped /' -e 's/^cov_sof /cov_valid /' -e 's/^swapped /cov_sof /' build/ddc_slice_7x7/layout/handoff/pin_order.txt'''
command = "make LEVEL=ddc_slice_7x7 view-check"
says = "west-to-east order differs"
needs = ["build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7.v"]

[[fault]]
name = "spare_inverter_resized"
build = '''sed -i -e 's/^\( *\)INVx1_ASAP7_75t_R spare_00_inv_0 /\1INVx2_ASAP7_75t_R spare_00_inv_0 /' build/ddc_slice_7x7/layout/final.v'''
command = "make LEVEL=ddc_slice_7x7 spare-check"
says = "spare_00_inv_0 is INVx2"
needs = ["build/ddc_slice_7x7/layout/final.v", "build/ddc_slice_7x7/layout/final.def"]

[[fault]]
name = "port_models_before_derates"
build = "cp build/ddc_slice_7x7/layout/views_ss_raw.lib build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7_ss.lib && cp build/ddc_slice_7x7/layout/views_ff_raw.lib build/ddc_slice_7x7/layout/handoff/ddc_slice_7x7_ff.lib"
command = "make LEVEL=ddc_slice_7x7 port-timing-check"
says = "PORT TIMING CHECK FAILED"
needs = ["build/ddc_slice_7x7/layout/final.odb", "build/ddc_slice_7x7/layout/final.spef"]
