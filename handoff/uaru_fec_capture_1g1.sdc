# uaru_fec, capture mode: constraints for the hand-off
# Made by flow/handoff_sdc.tcl and scripts/handoff/sdc_view.py from run 32, commit aaad382 (database key 8cd0452addb0).
# Times are in ps and loads in fF.
#
# Port budgets count from the clock arrival at the -reference_pin register, the one
# nearest the mean arrival over its clock's registers. Arrivals in ps, midway between
# early and late:
#
#   clk: g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK
#     SS 274.1 (mean 274.0), FF 171.7 (mean 171.7)

current_design uaru_fec

# timing
create_clock -name clk -period 909 [get_ports {clk}]
set_clock_uncertainty -setup 30 clk
set_clock_uncertainty -hold 8 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name test_clk -period 1250 [get_ports {test_clk}]
set_clock_uncertainty -setup 30 test_clk
set_clock_uncertainty -hold 8 test_clk
set_propagated_clock [get_clocks {test_clk}]
set_input_delay 0 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK}] [get_ports {ing_data[*] ing_first ing_last ing_valid ret_ready scan_in[*]}]
set_input_delay 450 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK}] [get_ports {ing_data[*] ing_first ing_last ing_valid scan_in[*]}]
set_input_delay 550 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK}] [get_ports {ret_ready}]
set_output_delay 0 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK}] [get_ports {bist_done bist_fail[*] ing_ready ret_data[*] ret_valid scan_out[*]}]
set_output_delay 450 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK}] [get_ports {bist_done bist_fail[*] ing_ready scan_out[*]}]
set_output_delay 550 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[43]$_DFF_P_/CLK}] [get_ports {ret_data[*] ret_valid}]
set_max_delay -ignore_clock_latency -from [list [get_ports {rst_n}] [get_ports {test_rst_n}]] 909
set_false_path -hold -from [list [get_ports {rst_n}] [get_ports {test_rst_n}]]

# environment
set_load -pin_load 5 [get_ports {bist_done bist_fail[*] ing_ready scan_out[*] scan_phase}]
set_load -pin_load 10 [get_ports {ret_data[*] ret_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0 -input_transition_fall 0 [get_ports {clk ing_data[*] ing_first ing_last ing_valid ret_ready rst_n scan_en scan_in[*] test_clk test_mode test_rst_n}]
set_case_analysis 0 [get_pins {g_group[0].u_group_clock.u_test_latch/Q g_group[1].u_group_clock.u_test_latch/Q g_group[2].u_group_clock.u_test_latch/Q g_group[3].u_group_clock.u_test_latch/Q}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.9 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
