# Wadena-BPU functional mode, 1.25 GHz grade

# Core clock
create_clock -name clk -period 800 [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan muxes and clock gate test pins in functional position.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# Request, from the micro-BTB
set_input_delay {*}$core -max 340 [get_ports {req_valid req_addr[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_addr[*]}]
set_output_delay {*}$core -max 425 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Response, into the fetch override mux
set_output_delay {*}$core -max 425 [get_ports {rsp_valid rsp_taken[*] rsp_conf[*] rsp_token[*]}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_taken[*] rsp_conf[*] rsp_token[*]}]

# Update, from the branch unit
set update_inputs [get_ports {upd_valid upd_addr[*] upd_branch[*] upd_taken[*] upd_mispredict[*] upd_token[*]}]
set_input_delay {*}$core -max 470 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 470 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# Redirect, from decode
set_input_delay {*}$core -max 380 [get_ports {rdr_valid rdr_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {rdr_valid rdr_id[*]}]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -max 4000 $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Chain 15 holds the reg_clk flops, so its ports are timed on reg_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 425 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$port -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port -max 425 [get_ports {scan_out[15]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[15]}]

# rst_n is asynchronous and enters a two-flop synchronizer, so only its wire to the first stage is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# Cut hold on rst_n, because its synchronizer samples it at any time.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and enters a two-flop synchronizer, so only its wire to the first stage is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports reg_rst_n]
# Cut hold on reg_rst_n, because its synchronizer samples it at any time.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# Bound the handshake flags and held words from clk to reg_clk, because reg_clk is asynchronous to clk.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound the handshake flags and held words from reg_clk to clk, because clk is asynchronous to reg_clk.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Cut hold from clk to reg_clk, because the synchronizers sample at any phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Cut hold from reg_clk to clk, because the synchronizers sample at any phase.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
