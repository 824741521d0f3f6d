# The flow sources hooks inside a procedure, so the names that the procedures share are global.
set ::block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tolerance [expr {[info exists ::env(BALANCE_TOLERANCE_PS)] ? $::env(BALANCE_TOLERANCE_PS) : 10.0}]

# PARTITION LATENCY
# A partition's view gives the clock latency inside it only as its shortest and longest
# clock-tree path. The midpoint stands for its registers' mean arrival. PARTITION_LATENCY_PS
# (master and ps pairs) replaces it for a view written before the partition had a tree, whose
# shortest path is 0.
proc view_latency {master} {
    if {[info exists ::env(PARTITION_LATENCY_PS)] && [dict exists $::env(PARTITION_LATENCY_PS) $master]} {
        return [dict get $::env(PARTITION_LATENCY_PS) $master]
    }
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
            utl::error FLW 953 "$library gives no clock-tree path on clk"
        }
        if {$shortest <= 0} {
            utl::error FLW 954 "$library has no clock tree (shortest path $shortest ps)"
        }
        utl::info FLW 955 [format "%s view: clock-tree path %.1f to %.1f ps" $master $shortest $longest]
        return [expr {($shortest + $longest) / 2.0}]
    }
    utl::error FLW 956 "no slow view of $master in SLOW_LIB_FILES"
}

set ::partitions {}
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![info exists ::latency($master)]} {
        set ::latency($master) [view_latency $master]
        utl::info FLW 957 [format "%s internal clock latency %.1f ps" $master $::latency($master)]
    }
    lappend ::partitions $inst
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ARRIVALS
# The views carry no derates, so arrivals are compared without them. The SDC is read again
# before repair.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc mean_of {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $cell] && ![info exists ::latency($cell)]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc partition_arrival {inst} {
    set pin [get_pins [$inst getName]/clk]
    return [expr {[get_property $pin arrival_max_rise] + $::latency([[$inst getMaster] getName])}]
}

proc arrival_report {title} {
    foreach clock {clk reg_clk} {
        set arrivals [lsort -real [register_arrivals $clock]]
        utl::info FLW 958 [format "%s: %s registers %d, arrival min %.1f mean %.1f max %.1f ps" $title $clock \
            [llength $arrivals] [lindex $arrivals 0] [mean_of $arrivals] [lindex $arrivals end]]
    }
    foreach inst $::partitions {
        set pin [get_pins [$inst getName]/clk]
        utl::info FLW 959 [format "%s: %s clk pin %.1f ps, registers %.1f ps" $title [$inst getName] \
            [get_property $pin arrival_max_rise] [partition_arrival $inst]]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A chain of delay buffers between a net and some of its loads, laid in a row beside the net's
# driver. The last buffer is of the driver's own kind and drives the old wire, because a chain
# that ended in a small buffer there gave up to 47 ps a buffer.
proc insert_chain {net loads count} {
    set driver [driver_of $net]
    set last_master $::delay_master
    if {$driver ne "NULL"} {
        lassign [center_of [$driver getBBox]] x y
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set last_master [$driver getMaster]
        }
    } else {
        lassign [center_of [[lindex $loads 0] getBBox]] x y
    }
    for {set index 0} {$index < $count} {incr index} {
        set name clock_align_[incr ::chain_count]
        set master [expr {$index == $count - 1 ? $last_master : $::delay_master}]
        set buffer [odb::dbInst_create $::block $master $name]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x + ($index + 1) * [$::delay_master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# CLOCK TREE WALK
# Loads of a clock net that are buffers or clock gates lead on to further nets.
proc onward_net {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || !([string match ICG* [$master getName]] ? $pin eq "CLK" : $pin eq "A")} {
        return NULL
    }
    set outputs [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $outputs] != 1} {
        return NULL
    }
    return [[lindex $outputs 0] getNet]
}

proc reaches_partition {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[info exists ::reaches($net)]} {
        return $::reaches($net)
    }
    set ::reaches($net) 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && ([[[$iterm getInst] getMaster] isBlock] || [reaches_partition [onward_net $iterm]])} {
            set ::reaches($net) 1
            break
        }
    }
    return $::reaches($net)
}

# Loads of clk nets that lead to partitions as well as to registers, grouped by net. Only the
# loads that reach no partition are returned.
proc register_branches {} {
    array unset ::reaches
    set branches {}
    set pending [list [[$::block findBTerm clk] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set next [onward_net $iterm]
            if {[reaches_partition $next]} {
                lappend pending $next
            } else {
                dict lappend branches $net $iterm
            }
        }
    }
    return $branches
}

proc group_arrival {group} {
    expr {$group eq "top" ? [mean_of [register_arrivals clk]] : [partition_arrival $group]}
}

# ALIGNMENT
# Every group is brought up to the latest group as built, within the tolerance: the top's
# registers by delay buffers at the head of each of their branches off the partitions' tree, a
# partition by buffers at its clock pin. The target stays fixed, because a group that passes it
# would otherwise make every other group chase it. A chain buffer gave 23 to 28 ps at the slow
# corner on the placed top of run top_place_r7, so the first round counts 26 ps a buffer and
# later rounds the group's own figure, within 10 to 40 ps. A group that needs more than
# MAX_ALIGN_BUFFERS in one round stops the flow, because the views' latency or the tree is then
# far off.
arrival_report "tree as built"
set ::chain_count 0
set limit [expr {[info exists ::env(MAX_ALIGN_BUFFERS)] ? $::env(MAX_ALIGN_BUFFERS) : 16}]
set groups [concat top $::partitions]
set target 0.0
foreach group $groups {
    dict set step $group 26.0
    set target [expr {max($target, [group_arrival $group])}]
}
utl::info FLW 962 [format "Alignment target %.1f ps" $target]
for {set round 0} {$round < 3} {incr round} {
    set arrivals {}
    foreach group $groups {
        dict set arrivals $group [group_arrival $group]
    }
    set added {}
    foreach group $groups {
        set gap [expr {$target - [dict get $arrivals $group]}]
        if {$gap <= $tolerance} {
            continue
        }
        set count [expr {max(1, int(round($gap / [dict get $step $group])))}]
        if {$count > $limit} {
            utl::error FLW 961 [format "%s is %.1f ps early and would need %d delay buffers" \
                [expr {$group eq "top" ? "the top" : [$group getName]}] $gap $count]
        }
        if {$group eq "top"} {
            dict for {net loads} [register_branches] {
                insert_chain $net $loads $count
            }
        } else {
            set clock_pin [$group findITerm clk]
            insert_chain [$clock_pin getNet] [list $clock_pin] $count
        }
        dict set added $group $count
    }
    if {[dict size $added] == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    dict for {group count} $added {
        set change [expr {([group_arrival $group] - [dict get $arrivals $group]) / $count}]
        dict set step $group [expr {min(40.0, max(10.0, $change))}]
    }
    arrival_report "alignment round [expr {$round + 1}]"
}
utl::info FLW 960 "Inserted $::chain_count clock alignment buffers."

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
