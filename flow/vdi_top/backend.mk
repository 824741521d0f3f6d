# CLOCK TREE
# Timing repair waits until the SDC has been read again with the tree in place. ORFS unsets
# SDC_FILE by then, so the hooks take the path under their own name.
export PRE_CTS_TCL = flow/vdi_top/clock_prepare.tcl
export POST_CTS_TCL = flow/vdi_top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = constraints/vdi_top_func.sdc
# Trunk and zone roots
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_SPACING_UM = 75
export ZONE_HEAD_LEVELS = 2
# Trees below the zone roots and the gates. clock_prepare.tcl writes CTS_ARGS from these, with
# the nets that get a tree. The tree builder's own latency balancing is off, because the hooks
# align the groups themselves.
export CTS_MAX_SLEW_PS = 35
export CTS_TREE_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_L -apply_ndr none -no_insertion_delay
export GATE_DIRECT_FLOPS = 8
# A leaf takes at most as many flops as the tree builder's clusters when stray flops join it.
export LEAF_MAX_FLOPS = 24
# and lies within this many um of the leaf's driver.
export LEAF_REACH_UM = 25
# A leaf with a register more than LEAF_SPLIT_UM (Manhattan) from its driver, or whose slowest
# register reads over LEAF_SLEW_PS at the slow corner after the tree, is split (sign-off's limit
# is 60 ps at TT; clock_balance.tcl gives the correlation). The tree builder's clusters reach up
# to 30 um and passed; 5 of 174 leaves of a trial reached beyond 40 um, one of them 75 um.
export LEAF_SPLIT_UM = 40
export LEAF_SLEW_PS = 45
export GATE_DIRECT_MASTER = ICGx4_ASAP7_75t_R
# Alignment, at the slow corner without derates. A delay buffer is counted at 24 ps and each trim
# buffer at the ps after it, from the slow Liberty at 1.4 to 2.9 fF, so a group lands within about
# 3 ps of the figure it aims at.
export TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TAP_REACH_UM = 60
export GATE_REACH_UM = 30
export DELAY_BUFFERS = BUFx2_ASAP7_75t_L 24
export TRIM_BUFFERS = BUFx6f_ASAP7_75t_L 20 BUFx4f_ASAP7_75t_L 23 BUFx2_ASAP7_75t_L 27 \
  BUFx4_ASAP7_75t_L 31 BUFx2_ASAP7_75t_R 34
export MAX_ALIGN_BUFFERS = 20
export BALANCE_ROUNDS = 5
export BALANCE_TOLERANCE_PS = 4
# Clock routing
export CLOCK_NDR_LAYERS = M4 M5 M6 M7
export CLOCK_LAYERS = M5-M7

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
# The partitions' margin (flow/common/route_margin.tcl), and every legalization of the repair
# at global routing preceded by a move of the cells that stand on a partition
# (flow/vdi_top/route_prepare.tcl).
export PRE_GLOBAL_ROUTE_TCL = flow/vdi_top/route_prepare.tcl
# Slew and capacitance repaired again on the final global route (flow/vdi_top/route_finish.tcl).
export POST_GLOBAL_ROUTE_TCL = flow/vdi_top/route_finish.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/vdi_top/final_rc.tcl

# GDS
# The partitions' layouts come from their own finished runs, beside the views that the top was
# placed on. Their SRAMs have no layout in the kit, so those cells stay empty.
SLICE_RESULTS ?= build/vdi_slice/results/asap7/vdi_slice/eco
FRONTEND_RESULTS ?= build/vdi_frontend/results/asap7/vdi_frontend/eco
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds $(FRONTEND_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
