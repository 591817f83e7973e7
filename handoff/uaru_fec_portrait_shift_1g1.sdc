# uaru_fec, shift mode: constraints for the hand-off
# Made by flow/handoff_sdc.tcl and scripts/handoff/sdc_view.py from run 38, commit aaad382 (database key 5c97d45f9de0).
# Times are in ps and loads in fF.
#
# Port budgets count from the clock arrival at the -reference_pin register, the one
# nearest the mean arrival over its clock's registers. Arrivals in ps, midway between
# early and late:
#
#   shift_clk0: g_locator[0].u_locator.out_flip_position[16]$_DFFE_PP_/CLK
#     SS 299.8 (mean 299.7), FF 186.4 (mean 186.5)
#   shift_clk1: g_locator[1].u_locator.record[6][18]$_DFFE_PP_/CLK
#     SS 300.7 (mean 300.7), FF 188.0 (mean 188.1)
#   shift_clk2: g_bank[7].u_bank.read_data[1]$_DFF_P_/CLK
#     SS 296.4 (mean 296.3), FF 184.9 (mean 184.9)
#   shift_clk3: g_bank[9].u_bank.rmw_address[2][6]$_DFF_P_/CLK
#     SS 308.3 (mean 308.3), FF 191.6 (mean 191.6)
#   test_clk: u_shift_clock_divider.ring[0]$_DFF_P_/CLK
#     SS 294.9 (mean 294.9), FF 190.2 (mean 190.2)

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
create_generated_clock -name shift_clk0 -source [get_pins {g_group[0].u_group_clock.u_clock_or/B1}] -master_clock [get_clocks {test_clk}] -edges {1 2 9} [get_pins {g_group[0].u_group_clock.u_clock_or/Y}]
set_clock_uncertainty -setup 30 shift_clk0
set_clock_uncertainty -hold 8 shift_clk0
set_propagated_clock [get_clocks {shift_clk0}]
create_generated_clock -name shift_clk1 -source [get_pins {g_group[1].u_group_clock.u_clock_or/B1}] -master_clock [get_clocks {test_clk}] -edges {3 4 11} [get_pins {g_group[1].u_group_clock.u_clock_or/Y}]
set_clock_uncertainty -setup 30 shift_clk1
set_clock_uncertainty -hold 8 shift_clk1
set_propagated_clock [get_clocks {shift_clk1}]
create_generated_clock -name shift_clk2 -source [get_pins {g_group[2].u_group_clock.u_clock_or/B1}] -master_clock [get_clocks {test_clk}] -edges {5 6 13} [get_pins {g_group[2].u_group_clock.u_clock_or/Y}]
set_clock_uncertainty -setup 30 shift_clk2
set_clock_uncertainty -hold 8 shift_clk2
set_propagated_clock [get_clocks {shift_clk2}]
create_generated_clock -name shift_clk3 -source [get_pins {g_group[3].u_group_clock.u_clock_or/B1}] -master_clock [get_clocks {test_clk}] -edges {7 8 15} [get_pins {g_group[3].u_group_clock.u_clock_or/Y}]
set_clock_uncertainty -setup 30 shift_clk3
set_clock_uncertainty -hold 8 shift_clk3
set_propagated_clock [get_clocks {shift_clk3}]
set_input_delay 0 -clock [get_clocks {test_clk}] -min -add_delay -reference_pin [get_pins {u_shift_clock_divider.ring[0]$_DFF_P_/CLK}] [get_ports {ing_data[*] ing_first ing_last ing_valid ret_ready}]
set_input_delay 450 -clock [get_clocks {test_clk}] -max -add_delay -reference_pin [get_pins {u_shift_clock_divider.ring[0]$_DFF_P_/CLK}] [get_ports {ing_data[*] ing_first ing_last ing_valid}]
set_input_delay 550 -clock [get_clocks {test_clk}] -max -add_delay -reference_pin [get_pins {u_shift_clock_divider.ring[0]$_DFF_P_/CLK}] [get_ports {ret_ready}]
set_input_delay 0 -clock [get_clocks {shift_clk0}] -min -add_delay -reference_pin [get_pins {g_locator[0].u_locator.out_flip_position[16]$_DFFE_PP_/CLK}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay 2000 -clock [get_clocks {shift_clk0}] -max -add_delay -reference_pin [get_pins {g_locator[0].u_locator.out_flip_position[16]$_DFFE_PP_/CLK}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay 0 -clock [get_clocks {shift_clk2}] -min -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[1]$_DFF_P_/CLK}] [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay 2000 -clock [get_clocks {shift_clk2}] -max -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[1]$_DFF_P_/CLK}] [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay 0 -clock [get_clocks {shift_clk3}] -min -add_delay -reference_pin [get_pins {g_bank[9].u_bank.rmw_address[2][6]$_DFF_P_/CLK}] [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay 2000 -clock [get_clocks {shift_clk3}] -max -add_delay -reference_pin [get_pins {g_bank[9].u_bank.rmw_address[2][6]$_DFF_P_/CLK}] [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay 0 -clock [get_clocks {shift_clk1}] -min -add_delay -reference_pin [get_pins {g_locator[1].u_locator.record[6][18]$_DFFE_PP_/CLK}] [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay 2000 -clock [get_clocks {shift_clk1}] -max -add_delay -reference_pin [get_pins {g_locator[1].u_locator.record[6][18]$_DFFE_PP_/CLK}] [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay 0 -clock [get_clocks {test_clk}] -min -add_delay -reference_pin [get_pins {u_shift_clock_divider.ring[0]$_DFF_P_/CLK}] [get_ports {bist_done bist_fail[*] ing_ready ret_data[*] ret_valid scan_phase}]
set_output_delay 450 -clock [get_clocks {test_clk}] -max -add_delay -reference_pin [get_pins {u_shift_clock_divider.ring[0]$_DFF_P_/CLK}] [get_ports {bist_done bist_fail[*] ing_ready scan_phase}]
set_output_delay 550 -clock [get_clocks {test_clk}] -max -add_delay -reference_pin [get_pins {u_shift_clock_divider.ring[0]$_DFF_P_/CLK}] [get_ports {ret_data[*] ret_valid}]
set_output_delay 0 -clock [get_clocks {shift_clk0}] -min -add_delay -reference_pin [get_pins {g_locator[0].u_locator.out_flip_position[16]$_DFFE_PP_/CLK}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay 2000 -clock [get_clocks {shift_clk0}] -max -add_delay -reference_pin [get_pins {g_locator[0].u_locator.out_flip_position[16]$_DFFE_PP_/CLK}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay 0 -clock [get_clocks {shift_clk2}] -min -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[1]$_DFF_P_/CLK}] [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay 2000 -clock [get_clocks {shift_clk2}] -max -add_delay -reference_pin [get_pins {g_bank[7].u_bank.read_data[1]$_DFF_P_/CLK}] [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay 0 -clock [get_clocks {shift_clk3}] -min -add_delay -reference_pin [get_pins {g_bank[9].u_bank.rmw_address[2][6]$_DFF_P_/CLK}] [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay 2000 -clock [get_clocks {shift_clk3}] -max -add_delay -reference_pin [get_pins {g_bank[9].u_bank.rmw_address[2][6]$_DFF_P_/CLK}] [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay 0 -clock [get_clocks {shift_clk1}] -min -add_delay -reference_pin [get_pins {g_locator[1].u_locator.record[6][18]$_DFFE_PP_/CLK}] [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay 2000 -clock [get_clocks {shift_clk1}] -max -add_delay -reference_pin [get_pins {g_locator[1].u_locator.record[6][18]$_DFFE_PP_/CLK}] [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_max_delay -ignore_clock_latency -from [list [get_ports {rst_n}] [get_ports {test_rst_n}]] 909
set_false_path -hold -from [list [get_ports {rst_n}] [get_ports {test_rst_n}]]

# environment
set_load -pin_load 5 [get_ports {bist_done bist_fail[*] ing_ready scan_out[*] scan_phase}]
set_load -pin_load 10 [get_ports {ret_data[*] ret_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0 -input_transition_fall 0 [get_ports {clk ing_data[*] ing_first ing_last ing_valid ret_ready rst_n scan_en scan_in[*] test_clk test_mode test_rst_n}]
set_case_analysis 0 [get_pins {g_group[0].u_group_clock.u_clk_latch/Q g_group[1].u_group_clock.u_clk_latch/Q g_group[2].u_group_clock.u_clk_latch/Q g_group[3].u_group_clock.u_clk_latch/Q}]
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.9 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
