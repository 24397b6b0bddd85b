# Elnath-RCU top level: sign-off configuration
include = "signoff/elnath_rcu.limits.toml"
design = "$design"

# four partitions and a 7.4 mm2 die: every tool gets twice its time-out
patience = 2

# The design file; -D design=FILE names another, such as an earlier
# release's RTL for the equivalence check of the RTL change of Release 1.3.
[vars]
design = "designs/elnath_rcu.json"

[files]
synth = "build/elnath_rcu/synth/elnath_rcu.v"
def = "build/elnath_rcu/final.def"
gds = "build/elnath_rcu/final.gds"

# memories, the channel's banks among them
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# hardened channel partition, placed four times
[[macro]]
name = "rcu_channel"
lef = "build/rcu_channel/rcu_channel.lef"
gds = "build/rcu_channel/final.gds"
lib = { slow = "build/rcu_channel/rcu_channel_slow.lib", typical = "build/rcu_channel/rcu_channel_typ.lib", fast = "build/rcu_channel/rcu_channel_fast.lib" }

# modes, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/elnath_rcu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elnath_rcu.sdc"]

# uncertainty of the other clocks, as for the core clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.05, 0.22]

# Budgets that the specification sets where the requirements give none. The
# TDC array is adjacent, as for the timestamps, and pt_ready comes from the
# receiver of pt_data.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ts*_ready", "tb_zero"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["pt_ready"]
input_ns = [0.0, 3.2]

# In shift every port runs on scan_clk, with the functional budgets.
[[timing.port]]
name = ["ts*_valid", "ts*_data*"]
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["pt_valid", "pt_data*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["laser_trig"]
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# The chains are idle in func, and their ends take the timestamp link's budget there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# resets and the register port crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, each asserted alone or with the other and released through a two-flop synchronizer in its own domain; rst_n reaches the reg_clk flops only as the core's cleared acknowledge, through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "request level of the register port, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack"]
reason = "acknowledge level of the core, synchronized back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.port_we", "u_regport.port_addr", "u_regport.port_wdata"]
reason = "held from the request to the acknowledge, and taken into clk only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_rdata"]
reason = "held while the core acknowledge is high, and taken into reg_clk only once the synchronized acknowledge has arrived"

# scan, stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added after synthesis"

# project faults
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench"

# activity for power and IR, the workload's full-load window, with the supply
# entering at the TopMetal2 taps on the north and south edges
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
sources.VDD = [
    ["TopMetal2", 373.58, 44.14],
    ["TopMetal2", 1120.75, 44.14],
    ["TopMetal2", 1867.92, 44.14],
    ["TopMetal2", 2615.08, 44.14],
    ["TopMetal2", 3362.25, 44.14],
    ["TopMetal2", 373.58, 1964.14],
    ["TopMetal2", 1120.75, 1964.14],
    ["TopMetal2", 1867.92, 1964.14],
    ["TopMetal2", 2615.08, 1964.14],
    ["TopMetal2", 3362.25, 1964.14],
]
sources.VSS = [
    ["TopMetal2", 373.58, 24.14],
    ["TopMetal2", 1120.75, 24.14],
    ["TopMetal2", 1867.92, 24.14],
    ["TopMetal2", 2615.08, 24.14],
    ["TopMetal2", 3362.25, 24.14],
    ["TopMetal2", 373.58, 1944.14],
    ["TopMetal2", 1120.75, 1944.14],
    ["TopMetal2", 1867.92, 1944.14],
    ["TopMetal2", 2615.08, 1944.14],
    ["TopMetal2", 3362.25, 1944.14],
]

