# Scan capture mode: test_mode 1, scan_en 0, a burst of two clk pulses

# clk period in ps, set by the speed grade: 1000 for 1.0 GHz, 909 for 1.1 GHz. The sign-off
# configuration of each grade gives CLK_PERIOD_PS as a variable of the mode, and the build sets it
# in the environment; without it the constraints stop.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "constraints: CLK_PERIOD_PS (the clk period of the speed grade, in ps) is not set"
}
set clk_period $::env(CLK_PERIOD_PS)

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name test_clk -period 1250 [get_ports test_clk]

# mode
# Both test inputs are static while the capture burst runs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds test_clk low across the scan_en edges, so each test latch stays open on an
# enable that the low scan_en holds at 0, and test_clk never passes a group cell in capture.
set_case_analysis 0 [get_pins {g_group*.u_group_clock.u_test_latch/Q}]

source constraints/common.sdc

# resets
# rst_n and test_rst_n are asynchronous at the pins and each passes a two-flop synchronizer.
# One clk period bounds the wire to the first stage, and hold has no meaning there.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n test_rst_n}]
set_false_path -hold -from [get_ports {rst_n test_rst_n}]

# ports
set port_clock clk
source constraints/functional_ports.sdc

# The scan ports see clk in this mode, like every other test pin on the south edge.
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
