# CLOCK TREE
# Timing repair waits until the SDC has been read again with the tree in place. ORFS unsets
# SDC_FILE by then, so the hooks take the path under their own name.
export PRE_CTS_TCL = flow/vdi_top/clock_prepare.tcl
export POST_CTS_TCL = flow/vdi_top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = constraints/vdi_top_func.sdc
# The top's registers and each partition's registers (clock pin plus the latency in its view)
# are brought to within this many ps of the latest of them at the slow corner. A chain buffer
# adds 23 to 28 ps there, so a group can still end up to about 13 ps past the target.
export BALANCE_TOLERANCE_PS = 10

# REPAIR
# The slice's sign-off read hold 9 ps lower than the flow's repair had left, and the top's
# registers are aligned with the partitions' by an estimate of their latency. The top keeps the
# partitions' hold margin of 18 ps over the SDC's uncertainty.
export HOLD_SLACK_MARGIN = 18
# The repairs after the tree and after global routing aim 30 ps over the SDC, as in the
# partitions, because setup read 18 to 26 ps worse at sign-off than at global routing there.
export BACKEND_SETUP_MARGIN = 30
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# GLOBAL ROUTE
# The incremental route after the repair at global routing stopped on GRT-0232 twice (top runs
# r11 and r12, once with -allow_congestion), on a few nets over the front end, although the
# route before it had no overflow. The top skips that repair, and the closing repair on the
# routed top takes its place.
export PRE_GLOBAL_ROUTE_TCL = flow/common/route_margin.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/vdi_top/final_rc.tcl

# GDS
# The partitions' layouts come from their own finished runs, beside the views that the top was
# placed on. Their SRAMs have no layout in the kit, so those cells stay empty.
SLICE_RESULTS ?= build/vdi_slice/results/asap7/vdi_slice/eco
FRONTEND_RESULTS ?= build/vdi_frontend/results/asap7/vdi_frontend/eco
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds $(FRONTEND_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
