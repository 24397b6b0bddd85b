# Elnath-RCU channel partition, compact outline: sign-off configuration
include = "signoff/rcu_channel_compact.limits.toml"
design = "designs/rcu_channel.json"

[files]
synth = "build/compact/rcu_channel/synth/rcu_channel.v"
def = "build/compact/rcu_channel/final.def"
gds = "build/compact/rcu_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rcu_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_channel.sdc"]

# scan clock uncertainty, as for the core clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.05, 0.22]

# Port budgets derived from the top's. The timestamp link runs from the top's
# pins (2.6 ns) over 1.5 ns of top wiring. Every other port meets a register at
# the top, which leaves each side half the period.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ts_valid", "ts_data*"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["ts_ready"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["em_valid", "em_time*", "frame_start", "sweep_start", "clear_start", "bist_start", "pk_ready",
        "rb_req", "rb_we", "rb_addr*", "rb_wdata*"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["sweep_done", "bist_done", "bist_fail", "pk_valid", "pk_data*", "rb_ack", "rb_rdata*"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
# 10 ns at the top's pins plus 2 ns for up to 2 mm of top wiring
input_ns = [0.0, 12.0]

# The chains are idle in func, and their ends take the timestamp link's budget there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# scan, stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added after synthesis"

# The partition's scan flops and clock gates take scan_en alone.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is read at the top only, by the clock muxes, root gates and reset bypass"

# The widest channel register, THRESHOLD, takes 18 bits, so the upper write
# bits of the 32-bit internal bus reach no register.
[[allow]]
what = "unread_input"
names = ["rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "no channel register is wider than 18 bits; the internal bus is 32 bits wide for reads"

# project faults
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench"

# activity for power and IR, the workload's full-load window
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
