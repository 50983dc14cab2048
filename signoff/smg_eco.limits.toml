kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# The I/O revision at the specification's 81.92 MHz: the base's outline, macros
# and limits, with the revision's port budgets.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_set"
max = 4600

# Outline fixed at RTL freeze: 45% utilization at 1.6:1 gives a core of
# 2,771.04 x 1,732.64 um; the die is the core plus at least 10 um on every
# side, its lower left corner at the origin: at most 2,791.16 x 1,753.52 um.
[[goal]]
figure = "die_area_um2"
min = 4891000
max = 4894400
