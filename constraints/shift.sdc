# Scan shift mode: test_mode 1, scan_en 1, four staggered shift clocks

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

# Group g passes one test_clk pulse in four, 1.25 ns after group g-1. The source is the cell's
# own test_clk pin, so the latency is traced through the OR gate alone and not through the
# enable latch.
foreach group {0 1 2 3} {
    set edges [list [expr {1 + 2 * $group}] [expr {2 + 2 * $group}] [expr {9 + 2 * $group}]]
    # shift clock of one group cell
    create_generated_clock -name shift_clk$group -master_clock test_clk -edges $edges \
        -source [get_pins g_group\[$group\].u_group_clock.u_clock_or/B1] [get_pins g_group\[$group\].u_group_clock.u_clock_or/Y]
}

# mode
# Both test inputs are static while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# With scan_en held high the capture controller sees no falling edge, its burst count stays 0
# and clk_enable stays low, so clk never passes a group cell in shift.
set_case_analysis 0 [get_pins {g_group*.u_group_clock.u_clk_latch/Q}]

source constraints/common.sdc

# resets
# rst_n and test_rst_n are asynchronous at the pins and each passes a two-flop synchronizer.
# One clk period bounds the wire to the first stage, and hold has no meaning there.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n test_rst_n}]
set_false_path -hold -from [get_ports {rst_n test_rst_n}]

# scan ports
# Each chain's ports take 2.0 ns of the 5 ns shift period against its own shift clock.
source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
    set outside [at_mean_arrival shift_clk$group]
    set chains [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
    set_input_delay {*}$outside -max 2000 [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
    set_input_delay {*}$outside -min 0 [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
    set_output_delay {*}$outside -max 2000 [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
    set_output_delay {*}$outside -min 0 [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
}

# scan_phase comes from the shift ring and is high for one test_clk period.
set outside [at_mean_arrival test_clk]
set_output_delay {*}$outside -max 450 [get_ports scan_phase]
set_output_delay {*}$outside -min 0 [get_ports scan_phase]

# functional ports
# The tester holds the functional inputs still and ignores the functional outputs while the
# chains shift, so these ports keep their functional budgets against test_clk.
set port_clock test_clk
source constraints/functional_ports.sdc
