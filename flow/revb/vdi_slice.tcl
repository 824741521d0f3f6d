# REV A CELLS OF EACH BANK
# Rev A grants the drain straight from each bank's request flop, and blocks the bank's
# increment with one inverter and one AND gate of u_arbiter beside that bank. Rev B keeps
# the bank's two drain flops and their next-state gates, and steps them through idle,
# fenced, waiting and read. The grant is decoded beside each bank from its own two flops, so
# that no wire from the middle of the slice lies on a grant. The request's next state needs
# no change, because it already holds the request while the grant is low.
set banks {0 1 2 3}

proc only_driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        revb_fail "net [$net getName] has [llength $found] drivers"
    }
    return [lindex $found 0]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        revb_fail "[$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
}

# The input pin of a cell that sits on a net, or a failure if none does.
proc pin_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            return [[$iterm getMTerm] getName]
        }
    }
    revb_fail "[$inst getName] has no input on [$net getName]"
}

foreach bank $banks {
    set fenced_flop [revb_match "u_bank$bank/drain_fenced\$*"]
    set request_flop [revb_match "u_bank$bank/drain_request\$*"]
    set fenced_low($bank) [revb_pin_net $fenced_flop QN]
    set request_low($bank) [revb_pin_net $request_flop QN]
    set queued [revb_net u_bank$bank/drain_slot_queued]

    # The fence's next state: an AND gate with the reset over an AO21 whose AND pair reads
    # the fence and the queue match.
    set fenced_reset [only_driver [revb_pin_net $fenced_flop D]]
    expect_master $fenced_reset AND2*
    set fence_gate ""
    foreach pin {A B} {
        set driver [only_driver [revb_pin_net $fenced_reset $pin]]
        if {[string match AO21* [[$driver getMaster] getName]]} {
            set fence_gate $driver
        }
    }
    if {$fence_gate eq ""} {
        revb_fail "the next state of bank $bank's fence has no AO21"
    }
    set queued_pin [pin_on $fence_gate $queued]
    if {$queued_pin ni {A1 A2}} {
        revb_fail "[$fence_gate getName] reads the queue match on $queued_pin"
    }
    set fence_inverter [only_driver [revb_pin_net $fence_gate [expr {$queued_pin eq "A1" ? "A2" : "A1"}]]]
    expect_master $fence_inverter INV*
    if {[revb_pin_net $fence_inverter A] ne $fenced_low($bank)} {
        revb_fail "[$fence_gate getName] does not read bank $bank's fence"
    }
    set fence_gates($bank) [list $fence_gate $queued_pin]
    set fenced($bank) [revb_pin_net $fence_inverter Y]

    # The request as the arbiter reads it, from an inverter on the flop's QN.
    set request($bank) [revb_net drain_request\[$bank\]]
    set request_inverter [only_driver $request($bank)]
    expect_master $request_inverter INV*
    if {[revb_pin_net $request_inverter A] ne $request_low($bank)} {
        revb_fail "drain_request\[$bank\] is not the inverse of bank $bank's request flop"
    }

    # The arbiter's AND gate and inverter of this bank.
    set increment_request($bank) [revb_net increment_request\[$bank\]]
    set and_gate [only_driver [revb_net increment_grant\[$bank\]]]
    if {![string match u_arbiter/* [$and_gate getName]]} {
        revb_fail "increment_grant\[$bank\] is not driven by the arbiter"
    }
    expect_master $and_gate AND2*
    set request_pin [pin_on $and_gate $increment_request($bank)]
    set block_pin [expr {$request_pin eq "A" ? "B" : "A"}]
    set inverter [only_driver [revb_pin_net $and_gate $block_pin]]
    expect_master $inverter INV*
    if {![string match u_arbiter/* [$inverter getName]] || [revb_pin_net $inverter A] ne $request($bank)} {
        revb_fail "the arbiter's AND gate of bank $bank is not fed by an inverter of drain_request\[$bank\]"
    }
    set and_gates($bank) [list $and_gate $block_pin]
    set inverters($bank) $inverter

    # Every other load of the request is the bank's drain grant, behind Rev A's repair buffers.
    set grant_loads($bank) [revb_loads $request($bank) [list [$inverter getName]]]
    foreach iterm $grant_loads($bank) {
        set load [$iterm getInst]
        if {![string match u_bank$bank/* [$load getName]] && ![string match BUF* [[$load getMaster] getName]]} {
            revb_fail "drain_request\[$bank\] has a load outside bank $bank: [$load getName]"
        }
    }

    # Each bank's increment_request is driven by an inverter beside its queue. The inverter's
    # input is the request's inverse, which lets one NAND gate give the OR of two requests.
    set driver [only_driver $increment_request($bank)]
    expect_master $driver INV*
    set increment_low($bank) [revb_pin_net $driver A]
}

# WAIT COUNTER AND DECISION
# The two sets beside the arbiter hold the counter and the decision. Three spare flops hold
# drain_wait as it is, and QN gives its inverse.
revb_pool u_arbiter $::env(REVB_SETS)
set ::middle_sets $::pool

foreach bit {0 1 2} {
    set flop($bit) [revb_take sdfh]
    set wait_low($bit) [revb_pin_net [revb_inst $flop($bit)] QN]
    set next($bit) [revb_new_net revb_drain_wait_next_$bit]
}

# BANK SETS
# The inverted grant lies on the increment's path into the queue. Its NAND2 is the free one
# that lengthens that path least: the longer of its two inputs, the request through the
# arbiter's inverter and the fence straight from its flop, plus the wire on to the AND gate.
# The grant itself and the release gate come from the sets nearest the bank's drain flops,
# so that the NAND2 drives nothing but the AND gate.
proc distance {a b} {
    lassign [revb_center $a] ax ay
    lassign [revb_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc grant_nand {request_flop inverter fenced_flop and_gate} {
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        set name [$spare getName]
        if {![regexp {^spare_(\d+)_nand2_\d$} $name -> index] || $index in $::middle_sets
            || [lsearch -exact $::taken $name] >= 0} {
            continue
        }
        set request_wire [expr {[distance $request_flop $inverter] + [distance $inverter $spare]}]
        set length [expr {max($request_wire, [distance $fenced_flop $spare]) + [distance $spare $and_gate]}]
        if {$best eq "" || $length < $best_length} {
            set best $name
            set best_length $length
        }
    }
    if {$best eq ""} {
        revb_fail "no free nand2 outside the sets beside the arbiter"
    }
    lappend ::taken $best
    return $best
}

proc nearest_sets {inst} {
    set sets {}
    foreach spare [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_tie$} [$spare getName] -> index] && $index ni $::middle_sets} {
            lappend sets [list $index [distance $inst $spare]]
        }
    }
    return [lmap entry [lsort -integer -index 1 $sets] {lindex $entry 0}]
}

# The nearest free cell of any of the kinds, set by set.
proc take_any {sets kinds} {
    foreach index $sets {
        foreach kind $kinds {
            for {set member 0} {$member < 4} {incr member} {
                set name spare_${index}_${kind}_$member
                if {[[ord::get_db_block] findInst $name] ne "NULL" && [lsearch -exact $::taken $name] < 0} {
                    lappend ::taken $name
                    return $name
                }
            }
        }
    }
    revb_fail "no free [join $kinds { or }] in the sets near the bank"
}

foreach bank $banks {
    set grant_gate($bank) [grant_nand [revb_match "u_bank$bank/drain_request\$*"] $inverters($bank) \
        [revb_match "u_bank$bank/drain_fenced\$*"] [lindex $and_gates($bank) 0]]
}
foreach bank $banks {
    set sets($bank) [nearest_sets [revb_match "u_bank$bank/drain_request\$*"]]
    set grant_driver($bank) [take_any $sets($bank) {nor2 aoi22}]
    set release_gate($bank) [take_any $sets($bank) {nand2 aoi22 oai22}]
    utl::info FLW 983 "Rev B ECO: bank $bank draws on spare sets [join [lsort -unique [lmap name [list $grant_gate($bank) $grant_driver($bank) $release_gate($bank)] {lindex [split $name _] 1}]] {, }]."
}

# Complex gates stand in for a NAND2 or a NOR2: an AOI22 with one input pair tied low or an
# OAI22 with its inputs paired is a NAND2, and an AOI22 with its inputs paired is a NOR2.
proc spare_nand {name a b y} {
    switch -glob $name {
        *_nand2_* { revb_spare $name [list A $a B $b Y $y] }
        *_aoi22_* { revb_spare $name [list A1 $a A2 $b B1 low B2 low Y $y] }
        *_oai22_* { revb_spare $name [list A1 $a A2 $a B1 $b B2 $b Y $y] }
    }
}

proc spare_nor {name a b y} {
    switch -glob $name {
        *_nor2_* { revb_spare $name [list A $a B $b Y $y] }
        *_aoi22_* { revb_spare $name [list A1 $a A2 $a B1 $b B2 $b Y $y] }
    }
}

# INCREMENT TAPS
# The queue's head flop drives the increment's path into the queue, so the long wire to the
# middle hangs on a spare buffer beside that flop and not on its QN.
foreach bank $banks {
    set head_flop [only_driver $increment_low($bank)]
    set tap [take_any [nearest_sets $head_flop] buf]
    set copy [revb_new_net revb_increment_low_$bank]
    revb_spare $tap [list A $increment_low($bank) Y $copy]
    set increment_low($bank) $copy
}

# REQUESTS
# The middle reads each bank's request from Rev A's inverter on the flop's QN, which has lost
# its grant loads. A bank also asks in its read cycle, where a decision changes nothing.
set pair_low [revb_new_net revb_drain_low_01]
set pair_high [revb_new_net revb_drain_low_23]
set ready [revb_new_net revb_drain_ready]
revb_spare [revb_take nand2] [list A $request(0) B $request(1) Y $pair_low]
revb_spare [revb_take nand2] [list A $request(2) B $request(3) Y $pair_high]
revb_spare [revb_take nor2] [list A $pair_low B $pair_high Y $ready]

# INCREMENTS WAITING
set any_low [revb_new_net revb_increment_any_01]
set any_high [revb_new_net revb_increment_any_23]
set count_low [revb_new_net revb_drain_lost_low]
revb_spare [revb_take nand2] [list A $increment_low(0) B $increment_low(1) Y $any_low]
revb_spare [revb_take nand2] [list A $increment_low(2) B $increment_low(3) Y $any_high]
revb_spare [revb_take oai22] [list A1 $ready A2 $ready B1 $any_low B2 $any_high Y $count_low]

# COUNT
# The counter counts while every bank asks and some bank holds an increment, and clears
# otherwise.
foreach bit {0 1 2} {
    set wait($bit) [revb_new_net revb_drain_wait_$bit]
    revb_spare [revb_take inv] [list A $wait_low($bit) Y $wait($bit)]
}
set same_1 [revb_new_net revb_drain_wait_same_1]
set carry_low [revb_new_net revb_drain_wait_carry_low]
set same_2 [revb_new_net revb_drain_wait_same_2]
revb_spare [revb_take nor2] [list A $count_low B $wait(0) Y $next(0)]
revb_spare [revb_take xor2] [list A $wait(0) B $wait_low(1) Y $same_1]
revb_spare [revb_take nor2] [list A $count_low B $same_1 Y $next(1)]
revb_spare [revb_take aoi22] [list A1 $wait(0) A2 $wait(1) B1 low B2 low Y $carry_low]
revb_spare [revb_take xor2] [list A $wait(2) B $carry_low Y $same_2]
revb_spare [revb_take nor2] [list A $count_low B $same_2 Y $next(2)]
foreach bit {0 1 2} {
    revb_spare $flop($bit) [list D $next($bit)]
}

# DECISION
# The drain is decided once every bank asks and either no bank holds an increment or six
# cycles are lost. The decision reaches only the banks' fence flops, through one buffer to
# the west banks and one to the east.
set allowed [revb_new_net revb_drain_may_go]
set go_low [revb_new_net revb_drain_go_low]
set go [revb_new_net revb_drain_go]
revb_spare [revb_take oai22] [list A1 $wait_low(2) A2 $wait_low(1) B1 $any_low B2 $any_high Y $allowed]
revb_spare [revb_take aoi22] [list A1 $ready A2 $allowed B1 low B2 low Y $go_low]
revb_spare [revb_take inv] [list A $go_low Y $go]

lassign [revb_center [revb_inst [lindex $::used_spares end]]] middle_x middle_y
foreach side {west east} {
    set branch($side) [revb_new_net revb_drain_go_$side]
    revb_spare [revb_take buf] [list A $go Y $branch($side)]
}

# BANKS
# The fence holds through the wait and falls with the decision. The arbiter's inverter now
# turns the request flop's QN into the request for the inverted-grant NAND2, because that
# input has the longest wire. The NAND2 blocks the increment at the arbiter's AND gate, and a
# NOR2 beside the drain flops drives the bank's grant loads.
foreach bank $banks {
    lassign [revb_center $inverters($bank)] x y
    set side [expr {$x < $middle_x ? "west" : "east"}]

    set release [revb_new_net revb_drain_release_$bank]
    spare_nand $release_gate($bank) $request($bank) $branch($side) $release
    lassign $fence_gates($bank) fence_gate queued_pin
    revb_connect $fence_gate $queued_pin $release

    set request_copy [revb_pin_net $inverters($bank) Y]
    lassign $and_gates($bank) and_gate block_pin
    set grant_low [revb_new_net revb_drain_grant_low_$bank]
    revb_connect $and_gate $block_pin $grant_low
    revb_connect $inverters($bank) A $request_low($bank)
    spare_nand $grant_gate($bank) $request_copy $fenced_low($bank) $grant_low

    set grant [revb_new_net revb_drain_grant_$bank]
    spare_nor $grant_driver($bank) $request_low($bank) $fenced($bank) $grant
    revb_move $grant_loads($bank) $grant
}
