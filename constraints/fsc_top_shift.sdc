# Top constraints, scan shift
source /opt/signoff/sdc.tcl

# Both clocks at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctl_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift, with every clock gate held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Fanout limit of the cell library
set_max_fanout 8 [current_design]

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Core clock ports at half the shift period
set core_inputs [get_ports {rdo_valid_i[*] rdo_qubit_i[*] rdo_value_i[*] gen_ready_i[*] shot_trig_i
                            scan_in[*] scan_en test_mode}]
set core_outputs [get_ports {rdo_ack_o[*] gen_valid_o[*] gen_desc_o[*] shot_busy_o scan_out[*]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.1 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-Lite ports at half the shift period
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$control -max 20.0 $axi_inputs
set_input_delay {*}$control -min 0.1 $axi_inputs
set_output_delay {*}$control -max 20.0 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

# Asynchronous resets
# Bound the assertion and skip hold. In test mode the reset bypasses its
# synchronizer and reaches every register from the pin. The tester moves
# both resets only between shift cycles, so each is bounded by one shift
# period.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$control 0.0 [get_ports ctl_rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
