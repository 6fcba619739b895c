# Olenek-RF, narrow derivative at 1.2 to 1 in IHP SG13G2: the specification's limits, as for the block
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 32,000-cell estimate, as a ceiling
cells = 64000

[limits]
# 2% at 1.25 times the workload's power, checked at the workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# hit lanes, deserializers adjacent
[[timing.port]]
name = ["hit_data", "hit_valid", "hit_bx", "hit_eoe"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]

# trigger word, link serializer across the die
[[timing.port]]
name = ["trig_word", "trig_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 3.2]
load_ff = 20

# APB
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan and BIST pins on the south edge
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["bist_start", "bist_done", "bist_fail"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# other ports in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and fixed latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_event"
max = 32

[[goal]]
figure = "bench_min_latency_min_cycles"
min = 64

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 64

[[goal]]
figure = "bench_mbist_macros_passed"
min = 16

# outline: the frozen area of the block at 53% utilization of the frozen synthesis, at 1.2 to 1
[[goal]]
figure = "die_area_um2"
max = 5142300
