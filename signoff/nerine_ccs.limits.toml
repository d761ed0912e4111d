kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[goal]]
figure = "bench_readback_latency_cycles"
max = 9

[[goal]]
figure = "bench_lane_rate_permille"
min = 1000

[[goal]]
figure = "bench_capture_frames_per_kcycle"
min = 250

# Outline fixed at RTL freeze: die 3,459.84 x 1,729.92 um, 2:1 with the long edge north, 45% utilization
[[goal]]
figure = "die_area_um2"
min = 5985240
max = 5985250
