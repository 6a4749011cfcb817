# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]

# axi_clk is core_clk divided by two outside the block, with rising edges aligned. Both are
# created at zero phase and timed together, with no exception between them.
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]

set_clock_uncertainty -setup 33 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The destination banks have a typical view only, so their delays are derated by 10% at every corner.
set macros [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# MODE
# test_mode is static. At 0 every clock mux passes core_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low while BIST runs, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# mbist_en is a static high level for the whole run.
set_case_analysis 1 [get_ports mbist_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# TRAVERSAL LANES AND PRUNE ANSWERS
set_input_delay {*}$outside -max 500 [get_ports {trv_valid trv_data}]
set_input_delay {*}$outside -min 0 [get_ports {trv_valid trv_data}]
set north [get_ports {trv_ready prune_valid prune_ray prune_tag prune_skip}]
set_output_delay {*}$outside -max 500 $north
set_output_delay {*}$outside -min 0 $north

# REGISTER-BANK WRITES
set_input_delay {*}$outside -max 445 [get_ports rbw_ready]
set_input_delay {*}$outside -min 0 [get_ports rbw_ready]
set south [get_ports {rbw_valid rbw_warp rbw_reg rbw_mask rbw_data}]
set_output_delay {*}$outside -max 445 $south
set_output_delay {*}$outside -min 0 $south

# TRACE LAUNCH
set launches [get_ports {launch_valid launch_ray launch_warp launch_lane launch_reg launch_fields launch_last}]
set_input_delay {*}$outside -max 555 $launches
set_input_delay {*}$outside -min 0 $launches
set completions [get_ports {launch_ready launch_done_valid launch_done_warp}]
set_output_delay {*}$outside -max 555 $completions
set_output_delay {*}$outside -min 0 $completions

# AXI4-LITE
set outside_axi [at_mean_arrival axi_clk]
set requests [get_ports {s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_rready}]
set_input_delay {*}$outside_axi -max 1220 $requests
set_input_delay {*}$outside_axi -min 0 $requests
set responses [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_output_delay {*}$outside_axi -max 1220 $responses
set_output_delay {*}$outside_axi -min 0 $responses

# RESETS
# Each reset pin only feeds a two-flop synchronizer while test_mode is 0. Bound the wire to
# one core period and drop the hold check, which a synchronizer does not need.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# TEST PORTS
set_output_delay {*}$outside -max 500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]

# On core_clk the chain leaves the top segment's lockup latch, which opens on the falling
# edge, so scan_out keeps a small budget.
set_input_delay {*}$outside -max 500 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 100 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# SCAN LINKS
# scan_en is 0 in this mode, and a scan flop ignores SI while SE is 0. The scan outputs of
# u_slice0 to u_slice2 reach scan inputs only: the next partition's scan_in, which inside
# reaches only SI pins. The partition views keep the setup arc of scan_in whatever scan_en is,
# so without this exception the links were timed at the core period from the falling edge of
# the partitions' lockup latches (top-s10: -51.6 ps from u_slice1 into u_slice2).
# scripts/scan_path_proof.py proves these facts on the final netlists of both levels (make
# scan-path-proof). u_slice3's scan outputs stay timed: some of them enter the top segment on
# axi_clk registers, and a crossing keeps its bound. Shift and capture time every link.
set_false_path -through [get_pins {u_slice0/scan_out* u_slice1/scan_out* u_slice2/scan_out*}]
