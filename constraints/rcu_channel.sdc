# Elnath-RCU channel partition: constraints for the modes func, shift and flow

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
    error "rcu_channel.sdc: unknown mode $sdc_mode"
}
set sdc_functional [expr {$sdc_mode in {func flow}}]
set sdc_scan [expr {$sdc_mode in {shift flow}}]

# clocks
# The top's test mux puts scan_clk on the same clock port in shift.
if {$sdc_functional} {
    create_clock -name clk -period 7.27 [get_ports clk]
}
if {$sdc_mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports clk]
}
if {$sdc_mode eq "flow"} {
    create_clock -name scan_clk -period 40.0 -add [get_ports clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Only one of the two clocks is on the port at a time, behind the top's test mux.
if {$sdc_mode eq "flow"} {
    set_clock_groups -physically_exclusive -group {clk} -group {scan_clk}
}

# test control
if {$sdc_mode eq "func"} {
    # Functional operation holds test_mode and scan_en low.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "shift"} {
    # Shift runs every register on scan_clk with the chains selected.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # The top bypasses its reset synchronizer in test_mode, and the tester
    # holds the reset released while it shifts.
    set_case_analysis 1 [get_ports rst_n]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Timing views of the partition are written without the driver, so
# SDC_NO_DRIVERS leaves it out.
if {!([info exists ::SDC_NO_DRIVERS] || [info exists ::env(SDC_NO_DRIVERS)])} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
# The timestamp link runs from the top's pins with 1.5 ns of top wiring on the
# top's 2.6 ns budget. Every other port meets a register at the top, which gets
# half the period.
source /opt/signoff/sdc.tcl
if {$sdc_functional} {
    set sdc_core [at_mean_arrival clk]
} else {
    set sdc_core [at_mean_arrival scan_clk]
}

# timestamps
set_input_delay {*}$sdc_core -max 4.1 [get_ports {ts_valid ts_data[*]}]
set_input_delay {*}$sdc_core -min 0.0 [get_ports {ts_valid ts_data[*]}]
set_output_delay {*}$sdc_core -max 4.1 [get_ports ts_ready]
set_output_delay {*}$sdc_core -min 0.0 [get_ports ts_ready]

# reset, synchronized at the top
if {$sdc_functional} {
    set_input_delay {*}$sdc_core -max 3.6 [get_ports rst_n]
    set_input_delay {*}$sdc_core -min 0.0 [get_ports rst_n]
}

# emissions and frame control
set_input_delay {*}$sdc_core -max 3.6 [get_ports {em_valid em_time[*] frame_start sweep_start clear_start bist_start}]
set_input_delay {*}$sdc_core -min 0.0 [get_ports {em_valid em_time[*] frame_start sweep_start clear_start bist_start}]
set_output_delay {*}$sdc_core -max 3.6 [get_ports {sweep_done bist_done bist_fail}]
set_output_delay {*}$sdc_core -min 0.0 [get_ports {sweep_done bist_done bist_fail}]

# peaks
set_output_delay {*}$sdc_core -max 3.6 [get_ports {pk_valid pk_data[*]}]
set_output_delay {*}$sdc_core -min 0.0 [get_ports {pk_valid pk_data[*]}]
set_input_delay {*}$sdc_core -max 3.6 [get_ports pk_ready]
set_input_delay {*}$sdc_core -min 0.0 [get_ports pk_ready]

# internal bus
set_input_delay {*}$sdc_core -max 3.6 [get_ports {rb_req rb_we rb_addr[*] rb_wdata[*]}]
set_input_delay {*}$sdc_core -min 0.0 [get_ports {rb_req rb_we rb_addr[*] rb_wdata[*]}]
set_output_delay {*}$sdc_core -max 3.6 [get_ports {rb_ack rb_rdata[*]}]
set_output_delay {*}$sdc_core -min 0.0 [get_ports {rb_ack rb_rdata[*]}]

# scan chains
if {$sdc_scan} {
    set sdc_shift [at_mean_arrival scan_clk]
    if {$sdc_mode eq "flow"} {
        set_input_delay {*}$sdc_shift -max 10.0 [get_ports scan_en]
        set_input_delay {*}$sdc_shift -min 0.0 [get_ports scan_en]
    }
    # 10 ns at the top's pins plus 2 ns for up to 2 mm of top wiring
    set_input_delay {*}$sdc_shift -max 12.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$sdc_shift -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$sdc_shift -max 12.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$sdc_shift -min 0.0 [get_ports {scan_out[*]}]
}
if {$sdc_functional} {
    # In func the chains carry no data. Their ends run between the partition's
    # edge and the top's pins like the timestamp link, and take its 4.1 ns, so
    # that every port is timed without an exception.
    # The merged mode adds these to the shift budgets, so that repair sees both.
    set_input_delay {*}$sdc_core -max 4.1 -add_delay [get_ports {scan_in[*]}]
    set_input_delay {*}$sdc_core -min 0.0 -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}$sdc_core -max 4.1 -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$sdc_core -min 0.0 -add_delay [get_ports {scan_out[*]}]
}
