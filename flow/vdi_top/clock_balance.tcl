set ::tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
set tolerance $::env(BALANCE_TOLERANCE_PS)

# ARRIVALS
# The views carry no derates, so arrivals are compared without them. The SDC is read again
# before repair.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_of {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc mean_of {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK TREE WALK
# The nets of a tree through its buffers, and the flop clock pins below it, through the gates
# too when asked.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && ![string match clock_tap_* [$inst getName]] && ![string match clock_delay_* [$inst getName]]} {
            set output [output_net [$iterm getInst]]
            if {$output ne "NULL"} {
                lappend nets {*}[tree_nets $output]
            }
        }
    }
    return $nets
}

proc flops_below {net with_gates} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name] || ($with_gates && [string match ICG* $name])} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend flops {*}[flops_below $output $with_gates]
            }
        } elseif {[string match SDF* $name] || [string match DFF* $name]} {
            lappend flops $iterm
        }
    }
    return $flops
}

proc flop_mean {net with_gates} {
    mean_of [lmap iterm [flops_below $net $with_gates] {arrival_of $iterm}]
}

# Only pins in the same zone count, because a straight line between zones crosses the front end
# or the keep-out. A gap that the trunk does not pass is reached from the west strip.
proc nearest_pin {net x y {driver_only 0}} {
    set zone [zone_of $x $y]
    set feeds [list $zone]
    if {[dict exists $::zone_feeds $zone]} {
        lappend feeds {*}[dict get $::zone_feeds $zone]
    }
    set nearest {}
    set nearest_distance 1e9
    foreach iterm [$net getITerms] {
        if {$driver_only && ![$iterm isOutputSignal]} {
            continue
        }
        lassign [center_of [[$iterm getInst] getBBox]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {[zone_of $pin_x $pin_y] in $feeds && $distance < $nearest_distance} {
            set nearest [list $pin_x $pin_y]
            set nearest_distance $distance
        }
    }
    return [concat $nearest $nearest_distance]
}

# A partition's tap counts only the driver's pin, so that it hangs near the output of a trunk
# repeater and no trunk stage drives a partition's pin from the far end of its wire.
proc distance_to {net x y {driver_only 0}} {
    lindex [nearest_pin $net $x $y $driver_only] end
}

# TAPS
# A group is a gate, a zone root or a partition's tap buffer whose input hangs on a tap net
# through a chain: one trim buffer, picked from TRIM_BUFFERS by its delay, and count delay
# buffers of the first kind in DELAY_BUFFERS, laid in a row beside the group.
set ::trim {}
foreach {master delay} $::env(TRIM_BUFFERS) {
    lappend ::trim [[ord::get_db] findMaster $master] $delay
}
set ::delay_master [[ord::get_db] findMaster [lindex $::env(DELAY_BUFFERS) 0]]
set ::delay_ps [lindex $::env(DELAY_BUFFERS) 1]

proc set_chain {group spec} {
    set anchor [dict get $::groups $group anchor]
    set feed [dict get $::groups $group feed]
    foreach cell [dict get $::groups $group cells] {
        set output [output_net $cell]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    set net [dict get $::groups $group tap]
    $feed disconnect
    set masters {}
    if {[llength $spec] > 0} {
        lassign $spec trim count
        set masters [concat [list $trim] [lrepeat $count $::delay_master]]
    }
    # The cells stand evenly along the path from the tap net's nearest pin to the group, first
    # up or down and then across, or the other way round into the register channel, so that a
    # long tap is driven in steps.
    lassign [center_of [$anchor getBBox]] x y
    lassign [nearest_pin $net $x $y] start_x start_y
    if {$start_y eq ""} {
        set start_x $x
        set start_y $y
    }
    set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
    set cells {}
    foreach master $masters {
        set along [expr {$length * [llength $cells] / [llength $masters]}]
        if {[string match channel_* [zone_of $x $y]]} {
            set step_x [expr {min($along, abs($x - $start_x))}]
            set step_y [expr {$along - $step_x}]
        } else {
            set step_y [expr {min($along, abs($y - $start_y))}]
            set step_x [expr {$along - $step_y}]
        }
        set cell_x [expr {$start_x + ($x > $start_x ? $step_x : -$step_x)}]
        set cell_y [expr {$start_y + ($y > $start_y ? $step_y : -$step_y)}]
        set name clock_delay_${group}_[llength $cells]
        set cell [odb::dbInst_create $::block $master $name]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        place_at $cell $cell_x $cell_y
        lappend cells $cell
        set net $output
    }
    $feed connect $net
    dict set ::groups $group cells $cells
    dict set ::groups $group spec $spec
}

proc spec_ps {spec} {
    if {[llength $spec] == 0} {
        return 0.0
    }
    lassign $spec trim count
    expr {[dict get $::trim $trim] + $count * $::delay_ps}
}

# The chain closest to a delay of wanted ps, or none when that is closer.
proc chain_for {wanted} {
    set best {}
    set best_error [expr {abs($wanted)}]
    dict for {trim delay} $::trim {
        for {set count 0} {$count < $::env(MAX_ALIGN_BUFFERS)} {incr count} {
            set error [expr {abs($delay + $count * $::delay_ps - $wanted)}]
            if {$error < $best_error - 0.1} {
                set best [list $trim $count]
                set best_error $error
            }
        }
    }
    if {$wanted > [spec_ps [list [lindex $::trim 0] [expr {$::env(MAX_ALIGN_BUFFERS) - 1}]]]} {
        utl::error FLW 961 [format "a chain of %.1f ps needs more than MAX_ALIGN_BUFFERS" $wanted]
    }
    return $best
}

# The delay that a group's chain gives as timed, and its ratio to the figures in the settings.
proc chain_delay {group} {
    set cells [dict get $::groups $group cells]
    if {[llength $cells] == 0} {
        return 0.0
    }
    expr {[arrival_of [dict get $::groups $group feed]] - [arrival_of [[lindex $cells 0] findITerm A]]}
}

proc chain_scale {group} {
    set model [spec_ps [dict get $::groups $group spec]]
    expr {$model > 0 ? [chain_delay $group] / $model : 1.0}
}

# The tap for a group that must reach target ps: the latest candidate net within TAP_REACH_UM
# that leaves room for the tap buffer and its wire, or else the earliest within reach.
proc choose_tap {group candidates target reach} {
    set overhead [dict get $::groups $group tap_ps]
    set driver_only [expr {[dict get $::groups $group kind] eq "partition"}]
    lassign [center_of [[dict get $::groups $group anchor] getBBox]] x y
    set best ""
    set earliest ""
    foreach net $candidates {
        set distance [distance_to $net $x $y $driver_only]
        if {$distance > $reach} {
            continue
        }
        set arrival [expr {[arrival_of [driver_of $net]] + $overhead + $distance * $::wire_ps_per_um}]
        if {$earliest eq "" || $arrival < $earliest_arrival} {
            set earliest $net
            set earliest_arrival $arrival
        }
        if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
            set best $net
            set best_arrival $arrival
        }
    }
    if {$earliest eq ""} {
        utl::error FLW 963 "no clock net within $reach um of the $group tap"
    }
    if {$best eq ""} {
        set best $earliest
        set best_arrival $earliest_arrival
    }
    dict set ::groups $group tap $best
    set_chain $group {}
    return $best_arrival
}

# A group whose chain is empty and which is still late moves to the net one stage up, and the
# timed difference between the two nets is returned.
proc move_up {group candidates} {
    set tap [dict get $::groups $group tap]
    set parent [[[driver_of $tap] getInst] findITerm A]
    set parent [expr {$parent eq "NULL" ? "NULL" : [$parent getNet]}]
    if {$parent eq "NULL" || $parent ni $candidates} {
        utl::warn FLW 965 "$group is late and hangs on the first net of its tree"
        return 0.0
    }
    set gain [expr {[arrival_of [driver_of $tap]] - [arrival_of [driver_of $parent]]}]
    dict set ::groups $group tap $parent
    set_chain $group {}
    return $gain
}

proc nearest_net {candidates x y {driver_only 0}} {
    set nearest ""
    foreach net $candidates {
        set distance [distance_to $net $x $y $driver_only]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Estimates for choosing a tap, from the first trials: a tap buffer's delay and the wire's.
set ::tap_ps 25.0
set ::wire_ps_per_um 0.25

# PARTITION LATENCY
# A partition's view gives the clock latency inside it only as its shortest and longest
# clock-tree path. The midpoint stands for its registers' mean arrival.
proc view_latency {master} {
    foreach library $::env(SLOW_LIB_FILES) {
        if {[file tail $library] ne "${master}_slow.lib"} {
            continue
        }
        set channel [open $library]
        set text [read $channel]
        close $channel
        set start [string first {pin("clk")} $text]
        set section [string range $text $start [expr {$start + 1500}]]
        set pattern {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
        if {$start < 0 || ![regexp [format $pattern min] $section -> shortest]
            || ![regexp [format $pattern max] $section -> longest]} {
            utl::error FLW 966 "$library gives no clock-tree path on clk"
        }
        if {$shortest <= 0} {
            utl::error FLW 967 "$library has no clock tree (shortest path $shortest ps)"
        }
        return [expr {($shortest + $longest) / 2.0}]
    }
    utl::error FLW 968 "no slow view of $master in SLOW_LIB_FILES"
}

# GROUPS
# A zone hangs on the trunk by its root, a gate on its zone's tree by its clock pin, and a
# partition on the trunk by a tap buffer beside its clock pin.
set ::groups {}
set trunk_nets [lmap repeater $::trunk {output_net $repeater}]
dict for {zone root} $::zone_roots {
    dict set ::groups $zone [dict create kind zone zone $zone anchor $root feed [$root findITerm A] \
        tap [[$root findITerm A] getNet] tap_ps 0 cells {} spec {}]
    foreach gate [dict get $::zone_gates $zone] {
        set name gate_[llength [dict keys $::groups]]
        set tap [nearest_net [tree_nets [output_net $root]] {*}[center_of [$gate getBBox]]]
        [$gate findITerm CLK] connect $tap
        dict set ::groups $name [dict create kind gate zone $zone gate $gate anchor $gate \
            feed [$gate findITerm CLK] tap $tap tap_ps 0 cells {} spec {}]
    }
}
foreach iterm $::partition_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [center_of [$iterm getBBox]] x y
    # The tap buffer stands 2 um outside the partition, on the side that its pin faces.
    set box [$inst getBBox]
    if {$y <= [um [$box yMin]] + 1} {
        set y [expr {$y - 2}]
    } elseif {$y >= [um [$box yMax]] - 1} {
        set y [expr {$y + 2}]
    } elseif {$x <= [um [$box xMin]] + 1} {
        set x [expr {$x - 2}]
    } else {
        set x [expr {$x + 2}]
    }
    set tap [nearest_net $trunk_nets $x $y 1]
    set buffer [add_buffer clock_tap_$name [$::tap_master getName] $tap $x $y]
    $iterm connect [output_net $buffer]
    dict set ::groups $name [dict create kind partition pin $iterm anchor $buffer feed [$buffer findITerm A] \
        tap $tap tap_ps $::tap_ps cells {} spec {} latency [view_latency [[$inst getMaster] getName]]]
}
# The tree builder's dummy loads (clkload*, whose outputs drive nothing) only add capacitance
# and make no net a branch: in r29 one on a leaf of the band's west zone made that leaf a branch
# here and hid it from the split below, and its spare flops 73 um down the channel read 66.2 ps
# of clock slew at TT in the whole run.
proc dummy_load {inst} {
    if {![string match clkload* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
# FLOPS ON BRANCH NETS
# The tree builder hangs a stray flop straight on a net that also drives buffers, a stage early.
# Such a flop moves to the nearest net that drives flops only and has fewer than LEAF_MAX_FLOPS,
# or else to a new sibling of the nearest leaf. Without that bound r17 put 40 flops on one leaf
# of the band, whose far pins then saw 67 ps of clock slew at every corner. A leaf is reached
# only within LEAF_REACH_UM of its driver: measured to the nearest pin instead, the spare flops
# along the channel east of the front end joined one leaf a pin at a time, which then ran 84 um
# and gave 61.0 ps of clock slew at TT (r21's whole run).
set moved 0
set kept 0
set split 0
dict for {zone root} $::zone_roots {
    set leaves {}
    set branches {}
    set load [dict create]
    foreach net [tree_nets [output_net $root]] {
        set kinds [lsort -unique [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]
            ? ([string match BUF* [[[$iterm getInst] getMaster] getName]] ? "buffer" : "flop") : [continue]}}]]
        if {$kinds eq "flop"} {
            lappend leaves $net
            dict set load $net [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]] ? 1 : [continue]}}]]
        } elseif {"flop" in $kinds && "buffer" in $kinds} {
            lappend branches $net
        }
    }
    foreach net $branches {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [center_of [$inst getBBox]] x y
            set open [lmap leaf $leaves {expr {[dict get $load $leaf] < $::env(LEAF_MAX_FLOPS) ? $leaf : [continue]}}]
            set leaf [nearest_net $open $x $y 1]
            if {$leaf eq "" || [distance_to $leaf $x $y 1] > $::env(LEAF_REACH_UM)} {
                set leaf [nearest_net $leaves $x $y 1]
                if {$leaf eq "" || [distance_to $leaf $x $y 1] > $::env(LEAF_REACH_UM)} {
                    incr kept
                    continue
                }
                # A full leaf within reach gets a sibling: a copy of its driver on the same net.
                set driver [[driver_of $leaf] getInst]
                set parent [[$driver findITerm A] getNet]
                set buffer [add_buffer clock_leaf_$split [[$driver getMaster] getName] $parent $x $y]
                set leaf [output_net $buffer]
                lappend leaves $leaf
                dict set load $leaf 0
                incr split
            }
            $iterm disconnect
            $iterm connect $leaf
            dict incr load $leaf
            incr moved
        }
    }
}
utl::info FLW 969 "Moved $moved flops from branch nets to leaf nets, with $split new leaves; $kept left with no leaf within reach."
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK SLEW AT THE LEAVES
# Sign-off bounds the slew at every clock pin at 60 ps at TT. r18 passed with 54.9 ps, on pins
# whose placement estimate here read 50 ps at TT and 56 ps at the slow corner, and the trials r21
# and r26 missed by 1.0 and 3.4 ps on leaves strung along a channel. A trial on r26's flow then
# missed by 2.3 ps on a spare flop that the tree builder had hung 66 um from its leaf's driver,
# where the estimate had read under 50 ps. A leaf (a buffer that drives registers only) is
# therefore split when a register lies more than LEAF_SPLIT_UM from its driver, or when its
# slowest register reads over LEAF_SLEW_PS at the slow corner: a copy of its driver on the same
# net takes the registers beyond reach, or else the half of them on the far side of the leaf's
# longer axis, and stands at their centre. Splitting repeats while a leaf is over.
proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [dummy_load [$iterm getInst]]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        # A clock gate that the tree builder hung here is moved to its own tap below (GATES), so
        # it does not keep the leaf's registers from a split: in r30 one did so for a leaf of the
        # west strip, whose registers 69 um from its driver read 63.5 ps of clock slew at TT.
        if {[string match ICG* [$master getName]]} {
            continue
        }
        if {[$master isBlock] || [string match BUF* [$master getName]]} {
            return {}
        }
        lappend loads $iterm
    }
    return $loads
}
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set leaf_splits 0
for {set round 1} {$round <= 3} {incr round} {
    # Leaves with a slow register, by their worst slew.
    set over [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $over $name] || [dict get $over $name] < $slew} {
            dict set over $name $slew
        }
    }
    set changed 0
    dict for {name slew} $over {
        set net [$::block findNet $name]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [register_loads $net]
        if {[llength $loads] == 0} {
            continue
        }
        set origin [center_of [[$driver getInst] getBBox]]
        set points [lmap iterm $loads {center_of [[$iterm getInst] getBBox]}]
        set far {}
        foreach iterm $loads point $points {
            if {[manhattan $origin $point] > $::env(LEAF_SPLIT_UM)} {
                lappend far $iterm
            }
        }
        if {[llength $far] == [llength $loads] || ([llength $far] == 0 && $slew > $::env(LEAF_SLEW_PS))} {
            if {[llength $loads] < 2} {
                continue
            }
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
            set order [lsort -real -index 1 [lmap iterm $loads point $points {list $iterm [lindex $point $axis]}]]
            set half [expr {[llength $order] / 2}]
            set low [lrange $order 0 [expr {$half - 1}]]
            set high [lrange $order $half end]
            set at [lindex $origin $axis]
            set low_mean [mean_of [lmap item $low {lindex $item 1}]]
            set high_mean [mean_of [lmap item $high {lindex $item 1}]]
            set far [lmap item [expr {abs($high_mean - $at) >= abs($low_mean - $at) ? $high : $low}] {lindex $item 0}]
        }
        if {[llength $far] == 0} {
            continue
        }
        set far_points [lmap iterm $far {center_of [[$iterm getInst] getBBox]}]
        set cx [mean_of [lmap point $far_points {lindex $point 0}]]
        set cy [mean_of [lmap point $far_points {lindex $point 1}]]
        set parent [[[$driver getInst] findITerm A] getNet]
        set buffer [add_buffer clock_leaf_slew_$leaf_splits [[[$driver getInst] getMaster] getName] $parent $cx $cy]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect [output_net $buffer]
        }
        utl::info FLW 966 [format "Leaf %s (%d registers, %.1f ps at the slow corner) split: %d registers to %s at (%.1f, %.1f)." \
            $name [llength $loads] $slew [llength $far] [$buffer getName] $cx $cy]
        incr leaf_splits
        incr changed
    }
    if {$changed == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 965 "$leaf_splits leaves split for registers beyond $::env(LEAF_SPLIT_UM) um or clock slew over $::env(LEAF_SLEW_PS) ps."

proc measured {group} {
    set entry [dict get $::groups $group]
    switch [dict get $entry kind] {
        zone {
            return [flop_mean [output_net [dict get $entry anchor]] 1]
        }
        gate {
            return [flop_mean [output_net [dict get $entry gate]] 1]
        }
        partition {
            return [expr {[arrival_of [dict get $entry pin]] + [dict get $entry latency]}]
        }
    }
}

proc report_groups {title} {
    dict for {zone root} $::zone_roots {
        set arrivals [lsort -real [lmap iterm [flops_below [output_net $root] 1] {arrival_of $iterm}]]
        utl::info FLW 958 [format "%s: %s zone, %d flops, arrival min %.1f mean %.1f max %.1f ps, chain %d cells %.0f ps" $title $zone \
            [llength $arrivals] [lindex $arrivals 0] [mean_of $arrivals] [lindex $arrivals end] \
            [llength [dict get $::groups $zone cells]] [spec_ps [dict get $::groups $zone spec]]]
    }
    dict for {group entry} $::groups {
        if {[dict get $entry kind] eq "partition"} {
            utl::info FLW 959 [format "%s: %s clk pin %.1f ps, registers %.1f ps, tap %s, chain %d cells %.0f ps" $title $group \
                [arrival_of [dict get $entry pin]] [measured $group] [[dict get $entry tap] getName] \
                [llength [dict get $entry cells]] [spec_ps [dict get $entry spec]]]
        }
    }
}

# GATES
# Each gate is hung where its flops arrive with the free flops of its zone: first at the tree
# net that leaves the least delay to add, then trimmed by its chain. Every figure of a round is
# read before any change, because the timer would read the changed nets without parasitics.
report_groups "tree as built"
set best {}
for {set round 1} {$round <= $::env(BALANCE_ROUNDS) + 1} {incr round} {
    set free {}
    dict for {zone root} $::zone_roots {
        dict set free $zone [flop_mean [output_net $root] 0]
    }
    set changes {}
    dict for {group entry} $::groups {
        if {[dict get $entry kind] ne "gate"} {
            continue
        }
        set gap [expr {[dict get $free [dict get $entry zone]] - [measured $group]}]
        if {![dict exists $best $group] || abs($gap) < [lindex [dict get $best $group] 0]} {
            dict set best $group [list [expr {abs($gap)}] [dict get $entry tap] [dict get $entry spec]]
        }
        if {abs($gap) > $tolerance && $round <= $::env(BALANCE_ROUNDS)} {
            lappend changes $group $gap [chain_delay $group] [chain_scale $group] \
                [arrival_of [[dict get $entry gate] findITerm CLK]]
        }
    }
    foreach {group gap delay scale clock_arrival} $changes {
        set wanted [expr {$delay + $gap}]
        set zone [dict get $::groups $group zone]
        set candidates [tree_nets [output_net [dict get $::zone_roots $zone]]]
        if {$round == 1} {
            set target [expr {$clock_arrival + $gap}]
            set reached [choose_tap $group $candidates $target $::env(GATE_REACH_UM)]
            set wanted [expr {$target - $reached}]
            set scale 1.0
        } elseif {$wanted < 0} {
            set wanted [expr {$wanted + [move_up $group $candidates]}]
            set scale 1.0
        }
        set_chain $group [chain_for [expr {$wanted / $scale}]]
    }
    if {[llength $changes] == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    report_groups "gate round $round"
}

# A gate can swing between two taps, so each goes back to the tap and chain that brought it
# closest.
set restored 0
dict for {group entry} $::groups {
    if {[dict get $entry kind] eq "gate"} {
        lassign [dict get $best $group] gap tap spec
        if {$tap ne [dict get $entry tap] || $spec ne [dict get $entry spec]} {
            dict set ::groups $group tap $tap
            set_chain $group $spec
            incr restored
        }
    }
}
if {$restored > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    report_groups "gates at their best taps"
}

# ZONES AND PARTITIONS
# Every zone and every partition's registers are brought to one target, set by the latest group
# as built. Only that group, while it has no chain, moves the target, so that no group chases
# another that has passed it.
set target 0.0
dict for {group entry} $::groups {
    if {[dict get $entry kind] ne "gate" && [measured $group] > $target} {
        set target [measured $group]
        set binding $group
    }
}
utl::info FLW 962 [format "Alignment target %.1f ps, set by %s" $target $binding]
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    # The target follows the group that set it while that group has no chain, because its
    # arrival moves a little with the loads that the other groups put on the trunk.
    if {[llength [dict get $::groups $binding cells]] == 0} {
        set target [measured $binding]
    }
    dict for {group entry} $::groups {
        if {[dict get $entry kind] ne "gate" && [llength [dict get $entry cells]] == 0 && [measured $group] > $target} {
            set target [measured $group]
            set binding $group
        }
    }
    utl::info FLW 964 [format "Round %d: alignment target %.1f ps, set by %s" $round $target $binding]
    set changes {}
    dict for {group entry} $::groups {
        if {[dict get $entry kind] eq "gate"} {
            continue
        }
        set gap [expr {$target - [measured $group]}]
        if {abs($gap) > $tolerance} {
            lappend changes $group $gap [chain_delay $group] [chain_scale $group]
        }
    }
    foreach {group gap delay scale} $changes {
        set wanted [expr {$delay + $gap}]
        if {[dict get $::groups $group kind] eq "partition"} {
            if {$round == 1} {
                set pin_target [expr {$target - [dict get $::groups $group latency]}]
                set reached [choose_tap $group $trunk_nets $pin_target $::env(TAP_REACH_UM)]
                set wanted [expr {$pin_target - $reached}]
                set scale 1.0
            } elseif {$wanted < 0} {
                set wanted [expr {$wanted + [move_up $group $trunk_nets]}]
                set scale 1.0
            }
        }
        set_chain $group [chain_for [expr {$wanted / $scale}]]
    }
    if {[llength $changes] == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    report_groups "alignment round $round"
}

# A trunk repeater that drives nothing is taken out, from the trunk's end back.
foreach repeater [lreverse $::trunk] {
    set output [output_net $repeater]
    if {[llength [$output getITerms]] > 1} {
        break
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
}

# CLOCK ROUTING
# Clock nets keep twice the spacing on the layers that carry the tree. The global router takes
# nets with a non-default rule first, and routes the nets above the leaves on CLOCK_LAYERS only.
set spacing {}
set width {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set factor [expr {$name in $::env(CLOCK_NDR_LAYERS) ? 2 : 1}]
    lappend spacing $name [um [expr {$factor * [$layer getSpacing]}]]
    lappend width $name [um [$layer getWidth]]
}
create_ndr -name CLOCK_SPACED -spacing $spacing -width $width
assign_ndr -ndr CLOCK_SPACED -all_clocks
set_routing_layers -clock $::env(CLOCK_LAYERS)

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only once the tree
# is built, so the flow's SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
set ::env(SETUP_SLACK_MARGIN) $::env(BACKEND_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_groups "after repair, with the SDC's derates"
