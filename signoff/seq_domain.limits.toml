# seq_domain: the domain partition, placed four times in olesno_seq
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the estimate of 15,000 cells per partition

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail; the top has 1.0

[routing]
top_layer = "Metal5"               # partitions route on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal1 carries the partition's grid

[[timing.clock]]
name = "clk_seq"
modes = ["func"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.226]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock port
uncertainty_ns = [0.05, 1.2]

# Outline at 52% utilization, set at RTL freeze (956.16 x 1,538.46 um holds 52.2%)
[[goal]]
figure = "die_area_um2"
max = 1500000
