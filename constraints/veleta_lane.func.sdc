# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow writes the block's timing views with VELETA_FLOW set, which leaves scan_en and test_mode
# free, so that the views hold the scan arcs for shift mode too. Sign-off reads the mode as written.
if {![info exists ::env(VELETA_FLOW)]} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile views are typical only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# DRIVE AND LOAD
# The abstract flow leaves the driving cell out, because write_timing_model would add it to every arc.
set_load 5 [all_outputs]
if {![info exists ::env(VELETA_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input of the lane is driven at the top from a register, an SRAM or a port buffer, so it
# changes no earlier than a clock-to-output delay after the registers' clock. The lane counts on
# 50 ps of that; the top's own timing holds it there against the lane's hold arcs, and the flat timing
# check across both levels holds it too. With a budget of 0 the lane padded its short input paths
# with hold buffers (about 160 ps at SS before the SRAM data pins), which the top then lost on its
# longest paths into the lane.
set input_hold 50

# Row-ID link
# The link runs unregistered from the top's west ports to the intake register, so the lane gets 600 ps:
# the top's 380 ps budget plus 220 ps for the port buffer and the wire over a lane and the spine.
set row_inputs [get_ports {row_valid row_id[*] row_keep[*] row_last}]
set_input_delay {*}$outside -max 600 $row_inputs
set_input_delay {*}$outside -min $input_hold $row_inputs
set_output_delay {*}$outside -max 600 [get_ports row_ready]
set_output_delay {*}$outside -min 0 [get_ports row_ready]

# Control and test
set control_inputs [get_ports {rst_n job_start run scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 380 $control_inputs
set_input_delay {*}$outside -min $input_hold $control_inputs

# Column fills
set fill_inputs [get_ports {col_req_ready col_fill_valid col_fill_data[*]}]
set_input_delay {*}$outside -max 380 $fill_inputs
set_input_delay {*}$outside -min $input_hold $fill_inputs

# Lookups and returns
set return_inputs [get_ports {lkup_ready ret_valid ret_tag[*] ret_length[*] ret_offset[*] ret_data[*]}]
set_input_delay {*}$outside -max 380 $return_inputs
set_input_delay {*}$outside -min $input_hold $return_inputs

# Rows out
set_input_delay {*}$outside -max 380 [get_ports out_ready]
set_input_delay {*}$outside -min $input_hold [get_ports out_ready]

# Outputs to the top
set lane_outputs [get_ports {scan_out[*] col_req_valid col_req_page[*] col_fill_ready lkup_valid lkup_code[*] lkup_tag[*]
  out_valid out_keep[*] out_last out_length[*] out_offset[*] out_data[*] stat_fetch stat_dup[*] idle}]
set_output_delay {*}$outside -max 380 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
