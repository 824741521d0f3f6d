# Constraints of the top's second closing repair only (mk/top.mk); sign-off reads
# vdi_top_func.sdc. The partitions' timing views read the paths into them better than flat
# timing does: in r27 the slice's view put 21.4 ps of setup at u_slice2/inc_entry[88], where
# the flat report gives 62.3 ps (229.4 ps of data to the register, late, against 192.7 ps of
# clock, early, and 26.0 ps of setup), so that path read +41.6 ps at the top and -2.4 ps flat.
# The repair therefore times every path captured at a partition's clock pin with 45 ps more
# setup uncertainty than the SDC's 28 ps.
source constraints/vdi_top_func.sdc
set_clock_uncertainty -setup 73 [get_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk u_frontend/clk}]
