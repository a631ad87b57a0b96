source /opt/signoff/sdc.tcl

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_check
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# CROSSINGS BETWEEN CLK AND PCLK
# Every path between the two clocks ends in a synchronizer or in a register
# that a synchronized handshake qualifies. Each is held to one clk period from
# its launch, whatever the two trees add, so that a word arrives whole before
# its qualifier has passed two stages.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so there is no hold check between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RAW RESETS
# rst_n and presetn assert asynchronously into the reset synchronizers (and
# reach the reset trees directly under test_mode). Each path is held to one
# period of its own clock, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CDEF AND BOUNDARY STREAMS
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {cdef_valid cdef_data[*] cdef_last bnd_valid bnd_data[*] bnd_last}]
set_input_delay {*}$outside -max 272 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 272 [get_ports {cdef_ready bnd_ready}]
set_output_delay {*}$outside -min 0 [get_ports {cdef_ready bnd_ready}]

# WRITEBACK STREAM
set writeback_outputs [get_ports {wb_valid wb_data[*] wb_mask[*] wb_plane[*] wb_eol wb_last}]
set_output_delay {*}$outside -max 306 $writeback_outputs
set_output_delay {*}$outside -min 0 $writeback_outputs
set_input_delay {*}$outside -max 306 [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]

# PARAMETER PORT
set parameter_inputs [get_ports {prm_valid prm_data[*]}]
set_input_delay {*}$outside -max 340 $parameter_inputs
set_input_delay {*}$outside -min 0 $parameter_inputs
set_output_delay {*}$outside -max 340 [get_ports prm_ready]
set_output_delay {*}$outside -min 0 [get_ports prm_ready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_budget [expr {0.5 * $pclk_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN CHAINS
# Chains 0 to 6 hold the clk registers and chain 7 the pclk registers. The
# tester's budget is a quarter of the period each way.
set scan_budget [expr {0.25 * $clk_period}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $scan_budget $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set pclk_scan_budget [expr {0.25 * $pclk_period}]
set_input_delay {*}$apb_outside -max $pclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $pclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
