# Elnath-RCU top level: constraints for the modes func, shift and flow

# Sign-off sets SIGNOFF_MODE to func or shift. The mode flow merges both for
# placement and repair, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
    error "elnath_rcu.sdc: unknown mode $sdc_mode"
}
set sdc_functional [expr {$sdc_mode in {func flow}}]
set sdc_scan [expr {$sdc_mode in {shift flow}}]

# clocks
if {$sdc_functional} {
    create_clock -name clk -period 7.27 [get_ports clk]
    create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
}
if {$sdc_scan} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The test muxes pass either the functional clocks or scan_clk, never both,
# so the two sides are never timed against each other in the merged mode.
if {$sdc_mode eq "flow"} {
    set_clock_groups -physically_exclusive -group {clk reg_clk} -group {scan_clk}
}

# test control
if {$sdc_mode eq "func"} {
    # Functional operation holds test_mode and scan_en low.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "shift"} {
    # Shift runs every register on scan_clk with the chains selected.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # The tester holds both resets released while it shifts.
    set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Timing views are written without the driver, so SDC_NO_DRIVERS leaves it out.
if {!([info exists ::SDC_NO_DRIVERS] || [info exists ::env(SDC_NO_DRIVERS)])} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
if {$sdc_functional} {
    set sdc_core [at_mean_arrival clk]
    set sdc_register [at_mean_arrival reg_clk]
} else {
    set sdc_core [at_mean_arrival scan_clk]
    set sdc_register $sdc_core
}

# timestamp links from the TDC array
set_input_delay {*}$sdc_core -max 2.6 [get_ports {ts?_valid ts?_data[*]}]
set_input_delay {*}$sdc_core -min 0.0 [get_ports {ts?_valid ts?_data[*]}]
set_output_delay {*}$sdc_core -max 2.6 [get_ports {ts?_ready}]
set_output_delay {*}$sdc_core -min 0.0 [get_ports {ts?_ready}]

# timebase pulse to the TDC array
set_output_delay {*}$sdc_core -max 2.6 [get_ports tb_zero]
set_output_delay {*}$sdc_core -min 0.0 [get_ports tb_zero]

# point output link
set_output_delay {*}$sdc_core -max 3.2 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$sdc_core -min 0.0 [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$sdc_core -max 3.2 [get_ports pt_ready]
set_input_delay {*}$sdc_core -min 0.0 [get_ports pt_ready]

# laser trigger, driver across the die
set_output_delay {*}$sdc_core -max 3.6 [get_ports laser_trig]
set_output_delay {*}$sdc_core -min 0.0 [get_ports laser_trig]

# register port
set_input_delay {*}$sdc_register -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$sdc_register -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$sdc_register -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$sdc_register -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
if {$sdc_scan} {
    set sdc_shift [at_mean_arrival scan_clk]
    if {$sdc_mode eq "flow"} {
        set_input_delay {*}$sdc_shift -max 10.0 [get_ports scan_en]
        set_input_delay {*}$sdc_shift -min 0.0 [get_ports scan_en]
    }
    set_input_delay {*}$sdc_shift -max 10.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$sdc_shift -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$sdc_shift -max 10.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$sdc_shift -min 0.0 [get_ports {scan_out[*]}]
}
if {$sdc_functional} {
    # In func the chains carry no data. Their ends take the timestamp link's
    # 2.6 ns, so that every port is timed without an exception.
    # The merged mode adds these to the shift budgets, so that repair sees both.
    set_input_delay {*}$sdc_core -max 2.6 -add_delay [get_ports {scan_in[*]}]
    set_input_delay {*}$sdc_core -min 0.0 -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}$sdc_core -max 2.6 -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$sdc_core -min 0.0 -add_delay [get_ports {scan_out[*]}]
}

# asynchronous resets and the register port crossing
if {$sdc_functional} {
    # Each reset is asserted alone or with the other, clears only the flops
    # of its own clock and is released through a two-flop synchronizer there,
    # so its paths get one core period and no hold check. rst_n reaches the
    # reg_clk flops only as the core's cleared acknowledge, through the
    # acknowledge synchronizer below.
    set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

    # Request and acknowledge pass two-flop synchronizers, and address, write
    # data and read data are held by the handshake while they cross. One core
    # period bounds their skew against the synchronized request.
    set_max_delay 7.27 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
