export DESIGN_NAME = vdi_top
export DESIGN_NICKNAME = vdi_top
export PLATFORM = asap7

# SYNTHESIS
# The partitions are black boxes here and come in as abstracts from floorplan on. Synthesis
# reads port-only copies of their modules (made by mk/top.mk), because the reader would
# otherwise pass their generate variables on as parameters of the black box.
export VERILOG_FILES = rtl/common/vdi_clock_gate.sv rtl/common/vdi_sync.sv rtl/common/vdi_reset_sync.sv \
  build/vdi_top/stubs/vdi_slice.sv build/vdi_top/stubs/vdi_frontend.sv $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vdi_slice vdi_frontend
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = constraints/vdi_top_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# The stock adder map strings full adders into ripple chains, and the binning subtractors and
# window compares of the ingress then miss the cycle. Without it ABC builds faster adders.
export ADDER_MAP_FILE =

# PARTITION VIEWS
SLICE_VIEWS ?= build/vdi_slice/abstract
FRONTEND_VIEWS ?= build/vdi_frontend/abstract
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/vdi_slice.lef $(FRONTEND_VIEWS)/vdi_frontend.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/vdi_slice_slow.lib $(FRONTEND_VIEWS)/vdi_frontend_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/vdi_slice_fast.lib $(FRONTEND_VIEWS)/vdi_frontend_fast.lib
# The typical views serve the top's own abstract only.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/vdi_slice_typ.lib $(FRONTEND_VIEWS)/vdi_frontend_typ.lib

# FLOORPLAN
# The outline follows from the partitions' sizes (flow/vdi_top/outline.tcl, made by mk/top.mk).
-include build/vdi_top/outline/outline.mk
export TOP_OUTLINE_TCL = build/vdi_top/outline/outline.tcl
export FOOTPRINT_TCL = flow/vdi_top/pins.tcl
export POST_FLOORPLAN_TCL = flow/vdi_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/vdi_top/pdn.tcl

# PLACEMENT
# The own logic covers a small part of the core, so the density is that of the regions it
# lands in, not of the die.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = flow/vdi_top/scan_chains.tcl
# Spare sets go in ahead of detailed placement, two of them beside the register block (u_regs).
# The top has its own copy of the stage (flow/vdi_top/spares.tcl says how it differs).
export PRE_DETAIL_PLACE_TCL = flow/vdi_top/spares.tcl
export POST_DETAIL_PLACE_TCL = flow/vdi_top/place_repair.tcl

# SIDES OF THE FRONT END
# The west strip's cells are fenced during global placement and every net that still crosses
# the front end gets a chain through the gaps before the first repair. The stock port
# buffering and timing-driven placement are taken over or left out, because their buffers
# come after the fence is set and the placer would push them out of the strip.
export PRE_GLOBAL_PLACE_TCL = flow/vdi_top/place_sides.tcl
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
# The placer reckons the fenced strip's fill from the strip's box less 1,951 um^2 that it takes
# as fixed, although the rows there hold the cells at about 40%, and its pin-density adjustment
# adds 12% to the strip's cells on top. With the mended ingress (r33) that came to 103%, which
# stops global placement (GPL-0301), so the adjustment is left out.
export GLOBAL_PLACEMENT_ARGS = -disable_pin_density_adjust
export PRE_RESIZE_TCL = flow/vdi_top/fanout_trees.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

include flow/vdi_top/backend.mk
