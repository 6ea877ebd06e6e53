# Teide-SGW scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pcie_clk -period 40.0 [get_ports pcie_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks pcie_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pcie_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Test mode bypasses the reset synchronizers and opens the clock gates to scan.
set_case_analysis 1 [get_ports test_mode]
# Shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# MBIST stays idle while the chains shift.
set_case_analysis 0 [get_ports mbist_start]
# The tester holds both resets deasserted while the chains shift, as the scan
# shift simulation does. In test_mode they reach all 8,640 core_clk reset pins
# past the synchronizers, which no tree does within the 8 ns bound of func mode
# (r10: -6.894 ns), so they are constants here and func and mbist time them.
set_case_analysis 1 [get_ports {core_rst_n pcie_rst_n}]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set core_period [get_property [get_clocks core_clk] period]
set pcie_period [get_property [get_clocks pcie_clk] period]
set core_outside [at_mean_arrival core_clk]
set pcie_outside [at_mean_arrival pcie_clk]

# Ingress and verdict (core_clk)
set ingress_inputs [get_ports {ing_tdata[*] ing_tkeep[*] ing_tuser[*] ing_tlast ing_tvalid}]
set_input_delay {*}$core_outside -max 3.4 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs

set core_outputs [get_ports {ing_tready vd_valid vd_stream[*] vd_code[*]}]
set_output_delay {*}$core_outside -max 3.2 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Credit return and posted writes (pcie_clk)
set pcie_inputs [get_ports {cr_valid cr_stream[*] cr_count[*] pw_ready}]
set_input_delay {*}$pcie_outside -max 3.2 $pcie_inputs
set_input_delay {*}$pcie_outside -min 0.0 $pcie_inputs

set pcie_outputs [get_ports {cr_ready pw_data[*] pw_sop pw_eop pw_empty pw_valid}]
set_output_delay {*}$pcie_outside -max 3.2 $pcie_outputs
set_output_delay {*}$pcie_outside -min 0.0 $pcie_outputs

# Test and MBIST pins, half a period of their clock
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] mbist_start}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs

set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail[*]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs

set pcie_test_inputs [get_ports {test_mode scan_en scan_in[7]}]
set_input_delay {*}$pcie_outside -max [expr {0.5 * $pcie_period}] -add_delay $pcie_test_inputs
set_input_delay {*}$pcie_outside -min 0.0 -add_delay $pcie_test_inputs

set pcie_test_outputs [get_ports {scan_out[7]}]
set_output_delay {*}$pcie_outside -max [expr {0.5 * $pcie_period}] $pcie_test_outputs
set_output_delay {*}$pcie_outside -min 0.0 $pcie_test_outputs

# Crossings
# core_clk and pcie_clk are asynchronous, and every path between them ends in a
# synchronizer or a Gray-coded pointer. Bound each to one pcie_clk period so that a
# pointer's bits never skew by more than a cycle, and drop the meaningless hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, see above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]
