# SESSION
# Rev A's finished database, copied into this variant's results as 6_0_reva by make. The cells
# stay as they are. The nets that the patch touches are routed again, and the router may move
# wires of the nets beside them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_reva.odb 6_0_reva.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch $::env(REVB_PATCH)

proc revb_fail {text} {
    utl::error FLW 980 "Rev B ECO: $text"
}

# SNAPSHOT
# Master, place and orientation of every instance, so that the patch is shown to add, remove
# or move nothing.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# NET AND PIN LOOKUP
# Names are given as in the RTL (drain_request[0]). The database escapes brackets.
proc revb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc revb_inst {name} {
    set inst [[ord::get_db_block] findInst [revb_name $name]]
    if {$inst eq "NULL"} {
        revb_fail "no instance $name"
    }
    return $inst
}

# The one instance whose name matches a glob pattern, for registers whose names carry the
# synthesis suffix ($_SDFF_PN0_ and the like). The pattern is matched against the name as the
# RTL spells it, without the database's escapes.
proc revb_match {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        revb_fail "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc revb_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        revb_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc revb_net {name} {
    set net [[ord::get_db_block] findNet [revb_name $name]]
    if {$net eq "NULL"} {
        revb_fail "no net $name"
    }
    return $net
}

proc revb_pin_net {inst pin} {
    set net [[revb_iterm $inst $pin] getNet]
    if {$net eq "NULL"} {
        revb_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc revb_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The copy of a net nearest to a place: the net itself or one behind its repair buffers, which
# all carry the same value. Inverters are not followed.
proc revb_tap {net x y} {
    set best $net
    set best_distance -1
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lassign [revb_center $inst] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

# SYNTHESIS NAMES
# A wire of Rev A's synthesized netlist that placement renamed, found by the cell that drives
# it there. Buffers are followed back to the first logic cell, because the flow removes the
# synthesis buffers.
proc revb_synth_driver {instance wire} {
    set file [open $::env(REVB_REVA_NETLIST)]
    set text [read $file]
    close $file
    set start -1
    foreach {range} [regexp -all -inline -indices -line {^module \\\S+} $text] {
        set line [string range $text {*}$range]
        if {[string first [string map {/ .} "[[ord::get_db_block] getName].$instance "] "$line "] >= 0} {
            set start [lindex $range 0]
        }
    }
    if {$start < 0} {
        revb_fail "no module of $instance in $::env(REVB_REVA_NETLIST)"
    }
    set body [string range $text $start [expr {[string first "\nendmodule" $text $start] - 1}]]
    set drivers {}
    foreach {- cell name pins} [regexp -all -inline {\n  ([A-Za-z0-9_]+) (\S+)\s*\(((?:[^;])*?)\n  \);} $body] {
        set inputs {}
        set outputs {}
        foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
            set net [string trim $net]
            if {$pin in {Y QN Q}} {
                lappend outputs $net
            } else {
                lappend inputs $net
            }
        }
        foreach net $outputs {
            dict set drivers $net [list $cell $name $inputs]
        }
    }
    set net $wire
    while {[dict exists $drivers $net]} {
        lassign [dict get $drivers $net] cell name inputs
        if {![string match BUF* $cell]} {
            return [revb_inst $instance/[string trimleft $name \\]]
        }
        set net [lindex $inputs 0]
    }
    revb_fail "$wire of $instance has no logic driver in $::env(REVB_REVA_NETLIST)"
}

# EDITS
# Every net whose pins change is kept, to be routed again.
set touched {}
set used_spares {}
set created {}

proc revb_touch {net} {
    dict set ::touched [$net getName] $net
}

proc revb_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        revb_fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend ::created $net
    revb_touch $net
    return $net
}

# Moves one pin onto a net. A pin on a dont_touch net (the spare sets' tie nets) is freed
# first and the net is marked again afterwards.
proc revb_connect {inst pin net} {
    set iterm [revb_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} {
            return
        }
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        revb_touch $old
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    revb_touch $net
}

# SPARE POOL
# The sets nearest to the centroid of a changed module's cells, as the spare stage placed them,
# nearest first. REVB_SETS says how many the patch may draw on.
set pool {}
set taken {}

proc revb_pool {module count} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    set cells 0
    foreach inst [$block getInsts] {
        if {[string match $module/* [$inst getName]]} {
            lassign [revb_center $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr cells
        }
    }
    if {$cells == 0} {
        revb_fail "no cells under $module"
    }
    revb_pool_near [expr {$sum_x / $cells}] [expr {$sum_y / $cells}] $count $module
}

# The sets nearest to a point, for the gates that belong beside one register.
proc revb_pool_near {x y count what} {
    set sets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
            lassign [revb_center $inst] tx ty
            lappend sets [list $index [expr {abs($tx - $x) + abs($ty - $y)}]]
        }
    }
    set ::pool [lrange [lmap entry [lsort -integer -index 1 $sets] {lindex $entry 0}] 0 [expr {$count - 1}]]
    if {[llength $::pool] < $count} {
        revb_fail "only [llength $::pool] spare sets"
    }
    utl::info FLW 982 "Rev B ECO: spare sets [join $::pool {, }] serve $what."
    return $::pool
}

# The next free cell of a kind (nand2, nor2, aoi22, oai22, xor2, inv, buf, sdfh), nearest set
# first.
proc revb_take {kind} {
    foreach index $::pool {
        for {set member 0} {$member < 4} {incr member} {
            set name spare_${index}_${kind}_$member
            if {[[ord::get_db_block] findInst $name] ne "NULL" && [lsearch -exact $::taken $name] < 0} {
                lappend ::taken $name
                return $name
            }
        }
    }
    revb_fail "no free $kind in spare sets [join $::pool {, }]"
}

# Connects a spare cell. Every input must be named, either with a net or with low, which keeps
# it on its set's tie net. The cell loses its dont_touch, because it is logic from now on.
proc revb_spare {name connections} {
    if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} $name -> index]} {
        revb_fail "$name is not a spare gate or flop"
    }
    if {[lsearch -exact $::used_spares $name] >= 0} {
        revb_fail "$name is used twice"
    }
    set inst [revb_inst $name]
    lappend ::used_spares $name
    $inst setDoNotTouch 0
    set tie [revb_net spare_${index}_low]
    foreach {pin net} $connections {
        if {$net eq "low"} {
            if {[[revb_iterm $inst $pin] getNet] ne $tie} {
                revb_fail "$name/$pin is not on its tie net"
            }
            continue
        }
        revb_connect $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![dict exists $connections $pin] && $pin ni {SE SI CLK}} {
            revb_fail "$name/$pin is not named in the patch"
        }
    }
    return $inst
}

# Loads of a net, less the listed instances.
proc revb_loads {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $except [[$iterm getInst] getName]] < 0} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc revb_move {iterms net} {
    foreach iterm $iterms {
        revb_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
}

# PATCH
# The incremental global route starts ahead of the edits, so that it sees every net that they
# make or touch.
global_route -start_incremental
source $patch

# CHECKS
# The patch may only connect. Every new net has one driver and a load, and nothing was added,
# removed or moved.
set after [llength [$block getInsts]]
if {$after != [dict size $before]} {
    revb_fail "[expr {$after - [dict size $before]}] instances added"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        revb_fail "$name is new"
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        revb_fail "$name changed master, place or orientation"
    }
}
foreach net [dict values $touched] {
    if {[$net getSigType] in {POWER GROUND}} {
        revb_fail "supply net [$net getName] touched"
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    incr drivers [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    incr loads [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    if {$drivers != 1} {
        revb_fail "net [$net getName] has $drivers drivers"
    }
    if {$loads == 0 && [lsearch -exact $created $net] >= 0} {
        revb_fail "new net [$net getName] has no load"
    }
}
utl::info FLW 981 "Rev B ECO: [llength $used_spares] spare cells used ([join $used_spares {, }]), [llength $created] nets made, [dict size $touched] nets touched."

# PIN SWAPS
# Swapping the inputs of a symmetric gate changes only its metal. Paths that end within
# REVB_SWAP_MARGIN ps of the clock are read with placement parasitics, and every net whose pins
# move is routed again with the patch's own. On the slice's trial this took the last 0.7 ps.
if {[info exists ::env(REVB_SWAP_MARGIN)] && $::env(REVB_SWAP_MARGIN) ne ""} {
    set pins_before [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            dict set pins_before [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    # Every other move of the repair would change a cell, and a threshold-voltage swap the
    # implant layers under M1, so each is turned off and the cells are checked again below.
    repair_timing -setup -sequence swap -setup_margin $::env(REVB_SWAP_MARGIN) -skip_vt_swap \
        -skip_crit_vt_swap -skip_last_gasp -skip_size_down -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning -verbose
    set swapped 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set old [dict get $pins_before [$inst getName]/[[$iterm getMTerm] getName]]
            set net [$iterm getNet]
            if {$net ne $old} {
                foreach changed [list $old $net] {
                    if {$changed ne "NULL"} {
                        revb_touch $changed
                    }
                }
                incr swapped
            }
        }
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        revb_fail "the pin swaps added or removed instances"
    }
    foreach inst [$block getInsts] {
        if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            revb_fail "the pin swaps changed [$inst getName]"
        }
    }
    utl::info FLW 984 "Rev B ECO: $swapped pins swapped within $::env(REVB_SWAP_MARGIN) ps of the clock."
}

# A patch can be tried without routing (REVB_PATCH_ONLY=1), which writes nothing.
if {[info exists ::env(REVB_PATCH_ONLY)] && $::env(REVB_PATCH_ONLY)} {
    exit
}

# ROUTE THE TOUCHED NETS
# Their wires are removed and the incremental global route gives them guides. The detailed
# router then routes them and may move neighbouring wires, which stay on M1 and above.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        revb_fail "no global route for [$net getName]"
    }
}
set route_args {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/revb_route_drc.rpt -verbose 1 {*}$route_args
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        revb_fail "[$net getName] was not routed"
    }
}

# FINISH
# The fill stays as Rev A placed it, because no cell moved.
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
