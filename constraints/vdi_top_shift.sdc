# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# CORE CLOCK PORTS
set core_inputs [get_ports {lane_valid* lane_data* res_tready scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {lane_ready* res_tvalid res_tlast res_tdata* res_tuser* scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# REGISTER CLOCK PORTS
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[1]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[1]}]
set_input_delay {*}$register_edge -max 3000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 3000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs
set_input_delay {*}$register_edge -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$register_edge -min 0 [get_ports scan_en] -add_delay

# CLOCK CROSSINGS
# The functional crossings between clk and reg_clk stay in place while shifting. Each chain
# stays inside one clock, so no shift path crosses. The bound is the functional one, and the
# hold check is dropped because the clocks have no phase relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and reach only the first stages of their synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
