# Meersburg-SE: the specification's limits for the flat block meersburg_se.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # planned size: about 32,000 standard cells as placed

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.68            # longest bound on a crossing or an asynchronous input

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.68               # 115.2 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "audio_clk"
modes = ["func"]
period_ns = 488.28             # 2.048 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 10.0]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets, by interface and mode
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pcm_*"
modes = ["func"]
input_ns = [0.0, 195.0]
output_ns = [0.0, 170.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

# Throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_pass_cycles"   # network pass done after a hop's last sample
max = 3600

[[goal]]
figure = "bench_ramp_cycles"   # new taps start ramping after a hop's last sample
max = 7200

[[goal]]
figure = "bench_latency_cycles" # input sample to output sample, core cycles
max = 44

# Outline at 52% start utilization, from the frozen RTL (bounding box of the L)
[[goal]]
figure = "die_area_um2"        # 2,830.08 x 1,047.06 um
max = 2963264
