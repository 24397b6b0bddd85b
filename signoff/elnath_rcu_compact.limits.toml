# Elnath-RCU top level, compact outline: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                     # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.0                 # top share of 2% at 1.25 x full load (1.6% at full load)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0

# scan shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0

# timestamp links from the TDC array
[[timing.port]]
name = ["ts*_valid", "ts*_data*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# point output link
[[timing.port]]
name = ["pt_valid", "pt_data*"]
modes = ["func"]
output_ns = [0.0, 3.2]

# laser trigger, driver across the die
[[timing.port]]
name = ["laser_trig"]
modes = ["func"]
output_ns = [0.0, 3.6]

# register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 20.0]

# sustained bin updates per cycle and channel
[[goal]]
figure = "bench_updates_per_cycle"
min = 2.0

# compact outline: four compact partitions around an 840 um spine, 12% under the standard die
[[goal]]
figure = "die_area_um2"
max = 6540000
