# Elnath-RCU channel partition, compact outline: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                     # twice the partition estimate of 17,000

[limits]
ir_drop_pct = 0.6                 # partition share of 2% at 1.25 x full load (1.6% at full load)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# scan shift clock on the partition clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# compact outline: the 3:2 partition at 62% utilization of the cells and SRAMs of Release 1.3
[[goal]]
figure = "die_area_um2"
max = 1176000
