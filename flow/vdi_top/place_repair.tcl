# SPARE WIRES ACROSS THE FRONT END
# The spare stage hangs each set on the nearest scan-enable leaf, chain and clock leaf, which
# for a set east of the front end can lie in the west strip. Such nets get a chain through a
# gap as well.
source flow/vdi_top/spine.tcl
chain_crossing_nets {}

# SETUP REPAIR
# The stock placement step repairs only slew and capacitance. The band's result buffer and the
# west strip's ingress are timed here against the partitions' views, then legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# SUPPLY
# Port buffers, repair buffers and resized cells come after the grid, so they are joined to the
# supply nets here.
global_connect
