# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# In shift mode test_mode holds the gate open, so cfg_clk follows clk. The tree stage splits the
# gate by location, so the clock is defined on the output of every copy.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 [get_pins u_cfg_clock_gate.u_cell*/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: scan_en switches every scan flop to its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode opens the cfg_clk gate.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# DRIVE AND LOAD
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# RESETS
# rst_n and cfg_rst_n are asynchronous and feed only their two-flop synchronizers. One core cycle bounds
# the wire to the first stage, and the hold check is dropped because the synchronizer takes any arrival.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n cfg_rst_n}]
# No hold check on the asynchronous resets, see above.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# Row-ID links and offset replies (west)
set row_inputs [get_ports -filter "direction == input" row_*]
set row_outputs [get_ports -filter "direction == output" row_*]
set_input_delay {*}$core_clock -max 2500 $row_inputs
set_input_delay {*}$core_clock -min 0 $row_inputs
set_output_delay {*}$core_clock -max 2500 $row_outputs
set_output_delay {*}$core_clock -min 0 $row_outputs

# AXI4 read and write masters (south)
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core_clock -max 2500 $mem_inputs
set_input_delay {*}$core_clock -min 0 $mem_inputs
set_output_delay {*}$core_clock -max 2500 $mem_outputs
set_output_delay {*}$core_clock -min 0 $mem_outputs

# AXI4-Lite slave (east)
# cfg_rst_n is asynchronous like rst_n: it keeps only the bound under RESETS, no clocked budget.
set cfg_inputs {}
foreach port [get_ports -filter "direction == input" cfg_*] {
  if {[get_property $port name] ne "cfg_rst_n"} {
    lappend cfg_inputs $port
  }
}
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_clock -max 2500 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 2500 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# Clock phase and test
set other_inputs [get_ports {clk_phase scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 2500 $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max 2500 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]
