# CLOCK TRIM AT BOTH CORNERS
# The tree's groups are aligned at the slow corner (clock_balance.tcl). A zone that holds only
# spare flops, in a gap far from the trunk, hangs on a long chain of delay buffers, and such a
# chain scales between the corners unlike the rest of the tree, whose delay is more wire. In r29
# the front end's south gap zone (four spare flops) came 13 ps before every other flop at FF,
# and the flops' spread read 53.7 ps at FF against the top's 47 ps (make clock-tree). A first
# version of this step looked at FF alone: on r30 it swapped six buffers of that chain, and the
# zone then came last at SS (spread 61.7 ps).
#
# The step swaps LVT delay buffers (clock_delay_*) on the clock paths of the earliest flops to
# their RVT twins, which have the same footprint and pins, so that no cell moves and no wire
# changes. It runs in three sessions, one corner a session as make clock-tree reads them:
#   TRIM_MODE=measure, TRIM_CORNER=SS or FF: every flop's late clock arrival with the SDC's
#     derates, the LVT delay buffers on its clock path, and the delay that a swap of each of
#     those buffers adds, into TRIM_TABLE.
#   TRIM_MODE=apply: the two tables are read, swaps are chosen one at a time, each the one that
#     most lowers the larger of the two spreads' excess over TRIM_BAR_PS - TRIM_MARGIN_PS, until
#     both are within it or no swap helps, and the chosen swaps are made in TRIM_DB.
# make clock-tree then judges both corners on the finished database.
set mode [expr {[info exists ::env(TRIM_MODE)] ? $::env(TRIM_MODE) : ""}]
proc stop {text} {
  puts "CLOCK-TRIM FAIL: $text"
  exit 1
}
proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}
proc need_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      stop "missing input $file"
    }
  }
}

if {$mode eq "measure"} {
  need {TRIM_CORNER TRIM_DB TRIM_SPEF TRIM_SDC TRIM_LIBS TRIM_TABLE}
  need_files [concat $::env(TRIM_LIBS) [list $::env(TRIM_DB) $::env(TRIM_SPEF) $::env(TRIM_SDC)]]
  suppress_message STA 1212
  foreach library $::env(TRIM_LIBS) {
    read_liberty $library
  }
  read_db $::env(TRIM_DB)
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $::env(TRIM_CORNER)
  set ::clock_tree_built 1
  source $::env(TRIM_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $::env(TRIM_SPEF)
  set db [ord::get_db]
  set edge [expr {[[get_clocks clk] time rise] * 1e12}]

  # The LVT delay buffers on the clock path of a flop, nearest the flop first.
  proc chain_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[string match clock_delay_* [$inst getName]] && [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        break
      }
    }
    return $cells
  }

  set rows {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || "clk" ni [lmap item [get_property $pin clocks] {sta::get_name $item}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      stop "no arrival at [get_full_name $pin]"
    }
    lappend rows [list [expr {$arrival - $edge}] $pin [chain_of $pin]]
  }
  if {[llength $rows] == 0} {
    stop "no flop on clk"
  }
  set rows [lsort -real -index 0 $rows]

  # The delay that a swap adds, timed for every delay buffer at the earliest flop below it; the
  # buffers of one chain drive different wires, so their swaps differ (on r30, 5.6 to 10.1 ps
  # at SS for the buffers above the 40 earliest flops).
  set deltas {}
  foreach row $rows {
    lassign $row arrival pin chain
    foreach cell $chain {
      if {[dict exists $deltas $cell]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $cell]
      set lvt [$inst getMaster]
      set rvt [$db findMaster [regsub {_L$} [$lvt getName] _R]]
      if {$rvt eq "NULL"} {
        stop "no RVT twin of [$lvt getName]"
      }
      set old [get_property $pin arrival_max_rise]
      $inst swapMaster $rvt
      dict set deltas $cell [expr {[get_property $pin arrival_max_rise] - $old}]
      $inst swapMaster $lvt
    }
  }
  set file [open $::env(TRIM_TABLE) w]
  dict for {cell delta} $deltas {
    puts $file "CELL\t$cell\t$delta"
  }
  foreach row $rows {
    lassign $row arrival pin chain
    puts $file "FLOP\t[get_full_name $pin]\t$arrival\t[join $chain ,]"
  }
  close $file
  set values [dict values $deltas]
  utl::info FLW 985 [format "Clock trim, %s: %d flops from %.1f to %.1f ps; %d delay buffers timed, a swap adds %s ps." \
    $::env(TRIM_CORNER) [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] [llength $values] \
    [expr {[llength $values] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] : "nothing"}]]
  exit
}

if {$mode ne "apply"} {
  stop "TRIM_MODE must be measure or apply"
}
need {TRIM_DB TRIM_OUT TRIM_TABLE_SS TRIM_TABLE_FF TRIM_BAR_PS TRIM_MARGIN_PS TRIM_MAX_SWAPS TRIM_MAX_FLOPS}
need_files [list $::env(TRIM_DB) $::env(TRIM_TABLE_SS) $::env(TRIM_TABLE_FF)]
set window [expr {$::env(TRIM_BAR_PS) - $::env(TRIM_MARGIN_PS)}]

# arrival(corner,flop), the flops below each delay buffer, and each corner's swap delay.
set flops {}
foreach corner {SS FF} {
  set file [open $::env(TRIM_TABLE_$corner)]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      CELL { set delta($corner,[lindex $fields 1]) [lindex $fields 2] }
      FLOP {
        lassign $fields - name arrival chain
        set arrival_of($corner,$name) $arrival
        if {$corner eq "SS"} {
          lappend flops $name
          foreach cell [split $chain ,] {
            lappend below($cell) $name
          }
          set chain_of($name) [split $chain ,]
        }
      }
      default { stop "unreadable line in $::env(TRIM_TABLE_$corner): $line" }
    }
  }
  close $file
}
foreach name $flops {
  if {![info exists arrival_of(FF,$name)]} {
    stop "$name is in the SS table but not in the FF table"
  }
}

proc spread {corner} {
  set values [lmap name $::flops {set ::arrival_of($corner,$name)}]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc excess {} {
  expr {max([spread SS] - $::window, [spread FF] - $::window)}
}
proc shift {cell sign} {
  foreach corner {SS FF} {
    foreach name $::below($cell) {
      set ::arrival_of($corner,$name) [expr {$::arrival_of($corner,$name) + $sign * $::delta($corner,$cell)}]
    }
  }
}

set before [list [spread SS] [spread FF]]
set swapped {}
while {[excess] > 0 && [llength $swapped] < $::env(TRIM_MAX_SWAPS)} {
  # Candidates: the unswapped delay buffers above the five earliest flops of each corner, over
  # at most TRIM_MAX_FLOPS flops. A buffer over a large zone moves that zone's latest flops too,
  # and a swap's delay there differs from flop to flop with the slew that it passes on (on r30 a
  # swap above the west zone, timed at 5 ps on its earliest flop, moved its latest by 8 ps).
  # The outliers are the small zones of spare flops in the gaps.
  set candidates {}
  foreach corner {SS FF} {
    set order [lsort -real -index 1 [lmap name $flops {list $name $arrival_of($corner,$name)}]]
    foreach item [lrange $order 0 4] {
      foreach cell $chain_of([lindex $item 0]) {
        if {$cell ne "" && $cell ni $swapped && $cell ni $candidates && [llength $below($cell)] <= $::env(TRIM_MAX_FLOPS)
            && [info exists delta(SS,$cell)] && [info exists delta(FF,$cell)]} {
          lappend candidates $cell
        }
      }
    }
  }
  set best ""
  set best_excess [excess]
  foreach cell $candidates {
    shift $cell 1
    set trial [excess]
    shift $cell -1
    if {$trial < $best_excess - 0.05} {
      set best $cell
      set best_excess $trial
    }
  }
  if {$best eq ""} {
    break
  }
  shift $best 1
  lappend swapped $best
}

read_db $::env(TRIM_DB)
set block [ord::get_db_block]
set db [ord::get_db]
foreach name $swapped {
  set inst [$block findInst $name]
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    stop "cannot swap $name"
  }
  $inst swapMaster $twin
}
utl::info FLW 985 [format "Clock trim: %d delay buffers swapped to RVT%s; spread at SS %.1f to %.1f ps, at FF %.1f to %.1f ps (estimate), window %.1f ps." \
  [llength $swapped] [expr {[llength $swapped] ? " ([join $swapped {, }])" : ""}] \
  [lindex $before 0] [spread SS] [lindex $before 1] [spread FF] $window]
write_db $::env(TRIM_OUT)
