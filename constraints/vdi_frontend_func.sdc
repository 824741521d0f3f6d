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
# The SRAMs have only a typical view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
# Every partition output leaves a register and gets 250 ps inside its own partition. The
# lookups come from the top's stage-2 registers in the west strip, at most about 130 um from the
# pins in the middle of the west edge, allowed 150 ps. The register block and the slices lie
# along the band, up to about 250 um of repeated top-level route from the east edge, allowed
# 300 ps.
set sender_share 250
set strip_wire 150
set band_wire 300
set lookup_budget [expr {$sender_share + $strip_wire}]
set band_budget [expr {$sender_share + $band_wire}]
set output_budget [expr {943 - $sender_share}]

# LOOKUPS FROM THE LANES
set lookup_inputs [get_ports {lk_valid* lk_pos* lk_pixel* lk_epoch*}]
set_input_delay {*}$core_edge -max $lookup_budget $lookup_inputs
set_input_delay {*}$core_edge -min 0 $lookup_inputs
set_output_delay {*}$core_edge -max $output_budget [get_ports lk_ready*]
set_output_delay {*}$core_edge -min 0 [get_ports lk_ready*]

# RETIREMENTS TO THE TRACKER
set_output_delay {*}$core_edge -max $output_budget [get_ports ret_events*]
set_output_delay {*}$core_edge -min 0 [get_ports ret_events*]

# REGISTER ACCESS
set config_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_edge -max $band_budget $config_inputs
set_input_delay {*}$core_edge -min 0 $config_inputs
set config_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$core_edge -max $output_budget $config_outputs
set_output_delay {*}$core_edge -min 0 $config_outputs

# INCREMENTS TO THE SLICES
set increment_outputs [get_ports {inc*_valid inc*_entry* inc*_events*}]
set_output_delay {*}$core_edge -max $output_budget $increment_outputs
set_output_delay {*}$core_edge -min 0 $increment_outputs
set_input_delay {*}$core_edge -max $band_budget [get_ports inc*_ready]
set_input_delay {*}$core_edge -min 0 [get_ports inc*_ready]

# RESET
# The synchronized core reset arrives from a register in the top like any other input.
set_input_delay {*}$core_edge -max $lookup_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$core_edge -max 283 [get_ports {scan_en scan_in}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_edge -max 283 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]
