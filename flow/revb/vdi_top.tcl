# SET FOR THE READ DATA
# The set that Rev B takes beside read_data[2] is no full set afterwards, and the sets are placed
# so that every cell has a full set within 25 um. On r30 the nearest set to the flop left a
# repeater of the band 28.2 um from the nearest full set once it was used (make check-spares on
# Rev B's top). Of the count sets nearest the flop, the nearest is taken whose use leaves every
# logic cell within REVB_REACH_UM (the check's 25 um) of the farthest member
# of a full set, as make check-spares measures it (spare gates, taps, end caps and fill left out,
# spare cells in use counted as logic).
proc revb_pool_keeping_reach {x y count what} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {(([info exists ::env(REVB_REACH_UM)] ? $::env(REVB_REACH_UM) : 25.0)) * $dbu}]
    set used {}
    foreach name $::taken {
        regexp {^spare_(\d+)_} $name -> index
        dict set used $index 1
    }
    set members {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^spare_(\d+)_} $name -> index]} {
            dict lappend members $index [revb_center $inst]
            if {[lsearch -exact $::taken $name] < 0} {
                continue
            }
        }
        lappend cells [revb_center $inst]
    }
    # With u = x + y and v = x - y, the distance to a set's farthest member is the largest of
    # u - u_min, u_max - u, v - v_min and v_max - v over its members' centres.
    set extents {}
    set near {}
    dict for {index points} $members {
        set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
        set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
        dict set extents $index [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
            [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
        if {![dict exists $used $index]} {
            lassign [lindex $points 0] px py
            lappend near [list $index [expr {abs($px - $x) + abs($py - $y)}]]
        }
    }
    set candidates [lrange [lmap entry [lsort -integer -index 1 $near] {lindex $entry 0}] 0 [expr {$count - 1}]]
    set distances [concat {*}$near]
    foreach candidate $candidates {
        set worst 0
        foreach point $cells {
            lassign $point px py
            set u [expr {$px + $py}]
            set v [expr {$px - $py}]
            set nearest -1
            dict for {index extent} $extents {
                if {$index == $candidate || [dict exists $used $index]} {
                    continue
                }
                lassign $extent u0 u1 v0 v1
                set distance [expr {max($u - $u0, $u1 - $u, $v - $v0, $v1 - $v)}]
                if {$nearest < 0 || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set worst [expr {max($worst, $nearest)}]
        }
        utl::info FLW 989 [format "Rev B ECO: with spare set %d (%.1f um from the flop) used, the worst reach is %.1f um." \
            $candidate [expr {double([dict get $distances $candidate]) / $dbu}] [expr {double($worst) / $dbu}]]
        if {$worst <= $limit} {
            set ::pool [list $candidate]
            utl::info FLW 982 "Rev B ECO: spare sets $candidate serve $what."
            return $::pool
        }
    }
    revb_fail "none of the $count spare sets nearest $what leaves every cell within reach of a full set"
}

# SOURCES
# The late-event bit reads the drop count that feeds LATE, the core reset and the pieces of
# a local write that already stand as nets: the held access (fresh, cfg_write, cfg_wdata[2]),
# the register-port reset and the STATUS decode. The decode has no name after placement, so
# its driver is taken from Rev A's synthesized netlist.
revb_pool u_regs $::env(REVB_SETS)

set flop [revb_take sdfh]
lassign [revb_center [revb_inst $flop]] x y
set late_event [revb_pin_net [revb_inst $flop] QN]

set fresh_low [revb_pin_net [revb_match {u_regs/fresh$*}] QN]
set write_low [revb_pin_net [revb_match {u_regs/cfg_write$*}] QN]
set wait_cfg_low [revb_pin_net [revb_match {u_regs/wait_cfg$*}] QN]
set data_bit [revb_tap [revb_net cfg_wdata\[2\]] $x $y]
set port_reset [revb_tap [revb_net port_rst_clk_n] $x $y]
set core_reset [revb_tap [revb_net core_rst_n] $x $y]
set status_select [revb_tap [revb_pin_net [revb_synth_driver u_regs status_select] Y] $x $y]
foreach bit {0 1 2} {
    set late($bit) [revb_tap [revb_net late_east\[$bit\]] $x $y]
}
set read_flop [revb_match {u_regs/read_data\[2\]$*}]
set read_next [revb_pin_net $read_flop D]
utl::info FLW 983 "Rev B ECO: STATUS decode [$status_select getName], register-port reset [$port_reset getName], core reset [$core_reset getName], drops [join [lmap bit {0 1 2} {$late($bit) getName}] {, }], read_data\[2\] next [$read_next getName]."

# CLEARING WRITE
set decoded_low [revb_new_net revb_status_decoded_low]
set held_write [revb_new_net revb_held_write]
set held_low [revb_new_net revb_held_write_low]
set clear [revb_new_net revb_late_event_clear]
revb_spare [revb_take nand2] [list A $port_reset B $status_select Y $decoded_low]
revb_spare [revb_take nor2] [list A $fresh_low B $write_low Y $held_write]
revb_spare [revb_take nand2] [list A $held_write B $data_bit Y $held_low]
revb_spare [revb_take nor2] [list A $decoded_low B $held_low Y $clear]

# DROP
set quiet_low [revb_new_net revb_late_none_01]
set quiet_low_inverse [revb_new_net revb_late_some_01]
set quiet [revb_new_net revb_late_none]
revb_spare [revb_take nor2] [list A $late(0) B $late(1) Y $quiet_low]
revb_spare [revb_take inv] [list A $quiet_low Y $quiet_low_inverse]
revb_spare [revb_take nor2] [list A $quiet_low_inverse B $late(2) Y $quiet]

# STICKY BIT
# The flop holds the inverse of the next value, so that its QN is the bit itself. A drop
# sets it even in the cycle of a clearing write.
set late_event_low [revb_new_net revb_late_event_low]
set kept [revb_new_net revb_late_event_kept]
set next_low [revb_new_net revb_late_event_next_low]
revb_spare [revb_take inv] [list A $late_event Y $late_event_low]
revb_spare [revb_take oai22] [list A1 $late_event_low A2 $clear B1 $quiet B2 $quiet Y $kept]
revb_spare [revb_take nand2] [list A $core_reset B $kept Y $next_low]
revb_spare $flop [list D $next_low]

# READ DATA
# STATUS bit 2 reads 0 in Rev A, so the bit is ORed into read_data[2]'s next value while a
# local STATUS read is loaded (register port out of reset, no front-end access waiting).
# read_data[2] stands 70 um east of the register block's other cells, at the end of its next
# value's repair buffers, so the two gates on that path come from the set nearest the flop. From
# the sets beside u_regs they missed setup by 129.9 ps (first whole run of Rev B's top).
set shown_low [revb_new_net revb_status_late_low]
set read_low [revb_new_net revb_read_data_2_low]
set read_revised [revb_new_net revb_read_data_2_next]
revb_spare [revb_take nand2] [list A $wait_cfg_low B $late_event Y $shown_low]

# The decoded STATUS write and the shown bit cross the 70 um to that set through the two spare
# buffers, because from a NAND2x1 each reached the OAI22 with 323 to 324 ps of slew (second and
# third whole runs).
set decoded_east [revb_new_net revb_status_decoded_low_east]
set shown_east [revb_new_net revb_status_late_low_east]
revb_spare [revb_take buf] [list A $decoded_low Y $decoded_east]
revb_spare [revb_take buf] [list A $shown_low Y $shown_east]
lassign [revb_center $read_flop] read_x read_y
revb_pool_keeping_reach $read_x $read_y 6 {u_regs/read_data[2]}
revb_spare [revb_take inv] [list A $read_next Y $read_low]
revb_spare [revb_take oai22] [list A1 $decoded_east A2 $shown_east B1 $read_low B2 $read_low Y $read_revised]
revb_connect $read_flop D $read_revised
