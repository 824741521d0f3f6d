# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6. The
# tree is built and timed with the figures of M5, which has 19 ohm/um.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# Unlike the partitions' SRAMs, the partitions stay on the clock net. The tree builder gives
# them a macro tree and delays the register tree by the clock-tree path in their views, which
# clock_balance.tcl then trims. Taken off the net and fed after the tree, from a repeated net
# of their own or from taps on the top's tree, their pins were clocked 79 to 316 ps after the
# port, and the repeaters spread the top's own registers over 179 ps.
set partition_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
        utl::error FLW 950 "partition [$inst getName] is not on the clk net"
    }
    incr partition_pins
}
utl::info FLW 951 "$partition_pins partition clock pins on the clk net."
