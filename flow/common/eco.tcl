# SESSION
# The routed block with the flow's own extraction at both corners. The SDC is read again with
# the tree in place, so that the port delays count from the registers' mean clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

proc report_state {title} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 3]
    set hold [sta::format_time [sta::worst_slack_cmd min] 3]
    set capacitance [sta::max_capacitance_violation_count]
    set slew [sta::max_slew_violation_count]
    utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps, %d capacitance and %d slew violations" \
        $title $setup $hold $capacitance $slew]
}
report_state "routed block"

# SNAPSHOT
# Every instance's master and place before the repair, so that only new and resized cells
# are legalized and only their nets are routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# The flow's own extraction gave the same worst setup and hold as sign-off on the front end
# (-3.8 and +13.1 ps, frontend_route_r13), so the repair keeps only small margins. The
# capacitance and slew margins are those of the repair after global routing, because sign-off
# judged one pin over its limit that the flow had passed. Nets that the repair makes or
# changes are estimated from placement until they are routed. With ECO_INCREMENTAL_ROUTE at 0
# the repair runs without the incremental global route, and the block is routed globally again
# afterwards, because on the top the incremental route stopped inside repair_timing (GRT-0703,
# top run r13).
set incremental [expr {![info exists ::env(ECO_INCREMENTAL_ROUTE)] || $::env(ECO_INCREMENTAL_ROUTE)}]
if {$incremental} {
    global_route -start_incremental
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZE NEW AND RESIZED CELLS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set changed_names [dict create]
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]
        && ![dict exists $changed_names $name]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}

# UNCHANGED BLOCK
# With nothing to repair the routed block is finished as it stands.
if {[llength $changed] == 0} {
    utl::info FLW 962 "Nothing to repair; the routed block is kept as it is."
    if {$incremental} {
        global_route -end_incremental
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $eco_dir/6_1_fill.odb
    write_sdc $eco_dir/6_1_fill.sdc
    exit
}

# REROUTE
# Besides the changed cells' nets, the nets of their neighbours within a row and 1 um are
# routed again, because a new neighbour can take a pin's only access point (DRT-1231 on an
# untouched flop's D pin in a trial on the front end).
set neighbours {}
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(1.0 * $dbu)}]
set bin [expr {5 * $dbu}]
set windows {}
foreach inst $changed {
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - [$box getDY]}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + [$box getDY]}]]
    lassign $window llx lly urx ury
    for {set bx [expr {$llx / $bin}]} {$bx <= $urx / $bin} {incr bx} {
        for {set by [expr {$lly / $bin}]} {$by <= $ury / $bin} {incr by} {
            dict lappend windows $bx,$by $window
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $changed_names [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![dict exists $windows $key]} {
        continue
    }
    foreach window [dict get $windows $key] {
        lassign $window llx lly urx ury
        if {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury} {
            lappend neighbours $inst
            break
        }
    }
}
set nets {}
foreach inst [concat $changed $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 961 "[llength $changed] cells new, resized or moved, [llength $neighbours] beside them; [dict size $nets] nets routed again."
if {$incremental} {
    global_route -end_incremental
} else {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    global_route -allow_congestion
}
set route_args {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -placement
report_state "after the repair, placement estimate for new nets"
write_db $eco_dir/6_1_fill.odb
write_sdc $eco_dir/6_1_fill.sdc
