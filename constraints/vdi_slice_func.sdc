# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow leaves scan_en free, so the shift paths are timed and hold-repaired at this period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode holds the scan enable low, so scan muxes and clock gates pass function only.
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The abstract views are written without a driving cell, because the model would count it into
# every arc.
if {![info exists ::env(ABSTRACT_CORNER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Every output drives at most 80 um of top-level wire before the top's first repeater (the
# top's rule for nets at the partitions, Specification, "Wires at the partitions' pins"):
# 80 um at the platform's 0.173 fF/um, a quarter more for detours, and a repeater's input
# give about 20 fF. With 3 fF here the port buffers were sized for no wire (BUFx2), and
# the flat run read up to 1,196.8 ps of slew at the slices' inputs.
set_load 20 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# PORT BUDGETS
# Every partition output leaves a register and gets 250 ps inside its own partition. The wire
# across the band, from the front end's east edge or the drain controller to the farthest
# slice's south edge, is up to about 250 um of repeated top-level route, allowed 300 ps. The
# slice's input register then has 943 - 250 - 300 = 393 ps from its pin.
set sender_share 250
set band_wire 300
set input_budget [expr {$sender_share + $band_wire}]
set output_budget [expr {943 - $sender_share}]

# INCREMENTS FROM THE FRONT END
set increment_inputs [get_ports {inc_valid inc_entry* inc_events*}]
set_input_delay {*}$core_edge -max $input_budget $increment_inputs
set_input_delay {*}$core_edge -min 0 $increment_inputs
set_output_delay {*}$core_edge -max $output_budget [get_ports inc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports inc_ready]

# RETIREMENTS TO THE TRACKER
set_output_delay {*}$core_edge -max $output_budget [get_ports ret_events*]
set_output_delay {*}$core_edge -min 0 [get_ports ret_events*]

# DRAIN
set drain_inputs [get_ports {drn_req drn_slot*}]
set_input_delay {*}$core_edge -max $input_budget $drain_inputs
set_input_delay {*}$core_edge -min 0 $drain_inputs
set drain_outputs [get_ports {drn_ready drn_valid drn_last drn_data*}]
set_output_delay {*}$core_edge -max $output_budget $drain_outputs
set_output_delay {*}$core_edge -min 0 $drain_outputs

# RESET
# The synchronized core reset arrives from a register in the top like any other input.
set_input_delay {*}$core_edge -max $input_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$core_edge -max 283 [get_ports {scan_en scan_in}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_edge -max 283 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]
