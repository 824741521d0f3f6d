# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, so the scan muxes and clock gates pass function only.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {res_tvalid res_tlast res_tdata* res_tuser*}]
set_load 3 [get_ports {lane_ready* reg_ack reg_rdata* scan_out*}]
# The partitions' timing views carry no slew limit on their pins, so without this the top's
# repairs and its own timing never judged a wire into or out of a partition (r18: 498 pins of
# the whole chip over the kit's limit, seen only by flat timing). The kit's 320 ps limit now
# stands on every pin of the top, the views' pins too.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# READOUT LANES
set lane_inputs [get_ports {lane_valid* lane_data*}]
set_input_delay {*}$core_edge -max 380 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max 380 [get_ports lane_ready*]
set_output_delay {*}$core_edge -min 0 [get_ports lane_ready*]

# RESULT STREAM
set_input_delay {*}$core_edge -max 500 [get_ports res_tready]
set_input_delay {*}$core_edge -min 0 [get_ports res_tready]
set result_outputs [get_ports {res_tvalid res_tlast res_tdata* res_tuser*}]
set_output_delay {*}$core_edge -max 500 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_edge -max 5000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -max 5000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# SCAN
# Chain 1 belongs to reg_clk and every other chain to clk. The enable reaches both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 283 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 283 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$register_edge -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$register_edge -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$core_edge -max 283 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$register_edge -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$register_edge -min 0 [get_ports scan_en] -add_delay

# CLOCK CROSSINGS
# Between clk and reg_clk every path goes through the request and acknowledge synchronizers or
# carries address, data or read data that the four-phase handshake holds steady. Each path is
# bounded to one clk period, shorter than the two synchronizer stages that qualify it, and its
# hold check is dropped because the clocks have no phase relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and reach only the first stages of their synchronizers.
# The bound keeps the wire to those stages short, and the hold check has no meaning here.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
