# The shared closing repair, with a second try of its incremental detailed route. In r33 that
# route stopped on a pin of an untouched flop 6 um from the nearest changed cell (DRT-1231, no
# access point for g_lane[0].u_ingress/marker_pointer[15]/SI), although pin_access had found one.
# The route is then tried again with the named cell's nets and its neighbours' routed afresh,
# and at the last try with every signal net routed afresh, as the route stage does.
set eco_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set eco_route_tries 3

proc pin_without_access {log} {
    set pin ""
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
            set pin $name
        }
    }
    close $channel
    return $pin
}

proc unroute_nets {nets} {
    set count 0
    foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Nets of the cell and of every cell within a row and 2 um of it.
proc nets_around {block inst} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set llx [expr {[$box xMin] - 2 * $dbu}]
    set urx [expr {[$box xMax] + 2 * $dbu}]
    set lly [expr {[$box yMin] - [$box getDY]}]
    set ury [expr {[$box yMax] + [$box getDY]}]
    set nets {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $llx || [$other_box xMin] >= $urx || [$other_box yMax] <= $lly || [$other_box yMin] >= $ury} {
            continue
        }
        if {[[$other getMaster] isBlock]} {
            continue
        }
        foreach iterm [$other getITerms] {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

rename detailed_route stock_detailed_route
proc detailed_route {args} {
    global eco_log eco_route_tries
    set block [ord::get_db_block]
    for {set try 1} {$try <= $eco_route_tries} {incr try} {
        if {![catch {stock_detailed_route {*}$args} message]} {
            return
        }
        set pin [pin_without_access $eco_log]
        if {![string match *DRT-1231* $message] || $pin eq "" || $try == $eco_route_tries} {
            error $message
        }
        if {$try < $eco_route_tries - 1} {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "$message (no cell [file dirname $pin])"
            }
            set count [unroute_nets [nets_around $block $inst]]
        } else {
            set count [unroute_nets [$block getNets]]
        }
        utl::warn FLW 994 "Detailed route try $try stopped on $pin; $count nets are routed again."
        global_route -congestion_iterations 30 -verbose
    }
}

source flow/common/eco.tcl
