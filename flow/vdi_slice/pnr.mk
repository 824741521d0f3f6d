# FLOORPLAN
# The outline is derived in the slice's sizing record: 54% of the area beside the four register
# files at the placed cell area of the first synthesis.
# The core stands two rows and eight sites inside the die, so that the edge rails and their vias
# stay inside the outline.
export DIE_AREA = 0 0 95.472 83.7
export CORE_AREA = 0.432 0.54 95.04 83.16
export MACRO_PLACEMENT_TCL = flow/vdi_slice/macros.tcl
# The macro placer still runs over the fixed macros and needs their halo to fit the core.
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = scripts/scan_swap.tcl
export PDN_TCL = flow/common/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/vdi_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = scripts/scan_stitch.tcl
export SCAN_CHAINS = {scan_in scan_out clk}
export SCAN_ORDER = columns

# SPARE CELLS
# Spare sets on a grid of at most 22 um, spliced into the scan chains, ahead of detailed
# placement; the script legalizes them with the rest.
export PRE_DETAIL_PLACE_TCL = flow/common/spares.tcl

# PICTURE
export IMAGE_GROUPS = {u_bank0?*} {u_bank1?*} {u_bank2?*} {u_bank3?*} {u_arbiter?*}
