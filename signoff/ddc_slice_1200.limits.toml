kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
# Assumed SRAM power, as for the 1.1 GHz grade. Both tables are
# fakeram7_64x256, so the kernel bank is counted at the boundary table's 2 mW.
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0 }

[timing]
max_delay_ns = 0.833               # crossings and asynchronous inputs: one compute period

# CLOCKS
# The register port clock's entry comes first, so that it binds wherever the
# reg_clk pin is clocked, also by a test clock that both clock pins share.
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# The 1.2 GHz grade: a 1.2 Gpixel/s sensor tap sets the compute clock.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
# The image bus keeps its share of the period: 40% on coverage, 45% on
# captured pixels, 50% on results.
[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 0.334]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in both modes, and every port in scan shift.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_pixels_per_cycle"  # FIGURE pixels_per_cycle from the sustained workload
min = 1.0

# A drop-in grade: the rasterizer and the merger keep their cycle counts, so
# both latencies stay those of the 1.1 GHz grade.
[[goal]]
figure = "bench_max_latency_captured"  # FIGURE latency_captured, in cycles
max = 7

[[goal]]
figure = "bench_min_latency_captured"
min = 7

[[goal]]
figure = "bench_max_latency_coverage"  # FIGURE latency_coverage, in cycles
max = 11

[[goal]]
figure = "bench_min_latency_coverage"
min = 11

# OUTLINE
# The die of the 1.1 GHz grade, 233.28 x 116.64 um, since the slices abut.
[[goal]]
figure = "die_width_um"
min = 233.27
max = 233.29

[[goal]]
figure = "die_height_um"
min = 116.63
max = 116.65

[[goal]]
figure = "die_area_um2"
max = 27210.0

[[goal]]
figure = "die_aspect"                # long south edge twice the height
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
