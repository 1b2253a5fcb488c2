# olesno_seq: the top level with the clk_seq trunk and four regional halt gates
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                      # twice the estimate of 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail; each partition has 2.0

[routing]
top_layer = "TopMetal1"            # the top routes signals and the trunk up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 is power only

[[timing.clock]]
name = "clk_seq"
modes = ["func"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.226]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_sync"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock port
uncertainty_ns = [0.05, 1.2]

# Drivers and loads of the neighbouring blocks on the die
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Formatter ports, top edge, one set above each partition
[[timing.port]]
name = "fmt*_cmp_data*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "fmt*"
modes = ["func"]
output_ns = [0.0, 2.6]

# Host link, left edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Backplane sync bus, left edge
[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Throughput and halt latency, printed by the testbench's workload run
[[goal]]
figure = "bench_play_cycles_per_bank"
max = 256

[[goal]]
figure = "bench_refill_stall_cycles"
max = 0

[[goal]]
figure = "bench_halt_latency_cycles"
max = 5

# Outline of the partition row and the band, set at RTL freeze (3,955.20 x 1,988.28 um)
[[goal]]
figure = "die_area_um2"
max = 8000000
