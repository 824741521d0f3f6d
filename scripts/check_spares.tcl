# SETTINGS
# The specification asks for about 2% of the cell area in spares, read here as 1.8% to 2.5% of
# the cell area of the database that is checked.
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]
set share_low [expr {[info exists ::env(SPARE_SHARE_MIN)] ? $::env(SPARE_SHARE_MIN) : 1.8}]
set share_high [expr {[info exists ::env(SPARE_SHARE_MAX)] ? $::env(SPARE_SHARE_MAX) : 2.5}]
set beside [expr {[info exists ::env(SPARE_BESIDE)] ? $::env(SPARE_BESIDE) : 10.0}]
set clock_port [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "clk"}]
set anchors [expr {[info exists ::env(CHECK_ANCHORS)] ? $::env(CHECK_ANCHORS) : ""}]
set failures 0

# Up to ten names in parentheses, or nothing.
proc listed {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set more [expr {[llength $items] > 10 ? " and [expr {[llength $items] - 10}] more" : ""}]
  return " ([join [lrange $items 0 9] {, }]$more)"
}

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "SPARES [$block getName] in $::env(CHECK_DB)"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# SETS
# A set is every instance named spare_<number>_*. A full set has these kinds of cell. The cell
# area is the one of the utilization, so fill is left out. It takes about a third of a finished
# partition's rows. Taps and end caps count in the area, but not as cells that a set must
# reach, because no ECO connects to them.
set full_set {NAND2 2 NOR2 2 AOI22 1 OAI22 1 XOR2 1 INV 2 BUF 1 SDFH 2}
set members {}
set spare_area 0
set cell_area 0
set fill_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    lappend cells $inst
  }
}

set full {}
set incomplete {}
dict for {index insts} $members {
  set kinds {}
  set placed 1
  foreach inst $insts {
    if {[regexp {^(NAND2|NOR2|AOI22|OAI22|XOR2|INV|BUF)x|^(SDFH)x} [[$inst getMaster] getName] -> gate flop]} {
      dict incr kinds "$gate$flop"
    }
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
  set complete $placed
  dict for {kind count} $full_set {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] < $count} {
      set complete 0
    }
  }
  if {$complete} {
    dict set full $index $insts
  } else {
    lappend incomplete spare_$index
  }
}
# USED SPARES
# A respin connects spares. A gate whose inputs are not all on a tie cell, or a flop whose D
# is not, is used: it counts as logic, and its set no longer counts as a full set for reach.
proc tied_pins {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pins [list [$inst findITerm D]]
  } else {
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set open {}
  foreach iterm $pins {
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $open
}
set used {}
set used_area 0
dict for {index insts} $members {
  foreach inst $insts {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength [tied_pins $inst]] > 0} {
      dict lappend used $index $inst
      set used_area [expr {$used_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
}
set used_kinds {}
dict for {index insts} $used {
  foreach inst $insts {
    regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind
    dict incr used_kinds $kind
  }
}
set used_count [llength [concat {*}[dict values $used]]]
puts "SPARES used $used_count cells in [dict size $used] sets[expr {$used_count > 0 ? " ([join [lmap {kind count} $used_kinds {expr {"$count $kind"}}] {, }])" : ""}]"
set spare_area [expr {$spare_area - $used_area}]
puts "SPARES sets [dict size $full] full, [llength $incomplete] incomplete"
result [expr {[dict size $full] > 0}] "spare sets found: [dict size $full]"
result [expr {[llength $incomplete] == 0}] "every spare set is full and placed[listed $incomplete]"

# With u = x + y and v = x - y, the Manhattan distance from a point to the farthest member of
# a set is max(u - u_min, u_max - u, v - v_min, v_max - v) over the members' centres.
set reaches {}
set reaches_all {}
dict for {index insts} $full {
  set us {}
  set vs {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
  }
  set extent [list $index [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
    [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
  lappend reaches_all $extent
  if {![dict exists $used $index]} {
    lappend reaches $extent
  }
}

proc set_distance {x y extent} {
  lassign $extent index u_min u_max v_min v_max
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  return [expr {max($u - $u_min, $u_max - $u, $v - $v_min, $v_max - $v)}]
}

# AREA
# Used spares are logic from here on: they count in the reach like any other cell.
lappend cells {*}[concat {*}[dict values $used]]
set share [expr {100.0 * $spare_area / $cell_area}]
puts "SPARES area [format %.1f [expr {$spare_area / $dbu / $dbu}]] um2 unused and [format %.1f [expr {$used_area / $dbu / $dbu}]] um2 used of [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2 of cells, [format %.1f [expr {$fill_area / $dbu / $dbu}]] um2 of fill left out"
result [expr {$share >= $share_low && $share <= $share_high}] \
  "spare share [format %.2f $share]% of the cell area (bounds $share_low% to $share_high%)"

# REACH
set worst 0
set worst_cell ""
if {[llength $reaches] > 0} {
  foreach inst $cells {
    lassign [center $inst] x y
    set nearest -1
    foreach extent $reaches {
      set distance [set_distance $x $y $extent]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $inst
    }
  }
}
if {$worst_cell ne ""} {
  lassign [center $worst_cell] x y
  puts "SPARES worst reach [um $worst] um at [$worst_cell getName] ([um $x], [um $y]) over [llength $cells] cells, taps and fill left out"
}
set worst_text [expr {[llength $reaches] > 0 ? "worst [um $worst] um" : "no full set"}]
result [expr {[llength $reaches] > 0 && $worst <= $reach * $dbu}] "every cell within $reach um of a full set ($worst_text)"

# CLOCK
# A spare flop must reach the clock port through buffers and inverters only. A clock gate,
# or anything else on the way, is a miss.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "$master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "no port"
}

set flops {}
dict for {index insts} $members {
  foreach inst $insts {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
}
set gated {}
foreach flop $flops {
  set source [clock_source $flop]
  if {$source ne "port $clock_port"} {
    lappend gated "[$flop getName] ($source)"
  }
}
result [expr {[llength $flops] > 0 && [llength $gated] == 0}] \
  "spare flops on the ungated $clock_port tree, [llength $gated] of [llength $flops] elsewhere[listed $gated]"

# SCAN CHAINS
# Every chain is walked from its scan input port to an output port. The next link behind a net
# is the one SI pin or scan output port that it reaches through buffers and inverters, because
# repair may have buffered a hop and a flop's QN also feeds its own logic. A partition is
# passed from its scan input to the scan output of the same index, and its own flops are
# checked in its own database. A net that fans out through more than 10,000 nets breaks the
# chain.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set visited 0
  while {[llength $nets] > 0} {
    if {[incr visited] > 10000} {
      return {}
    }
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        set out_pin [$inst findITerm [string map {scan_in scan_out} $pin]]
        if {$out_pin ne "NULL" && [$out_pin getNet] ne "NULL"} {
          lappend nets [$out_pin getNet]
        }
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained {}
set broken {}
set chains 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} {
      lappend broken "[$bterm getName] open after $length flops"
      break
    }
    set next [chain_next $net]
    if {$next eq "port"} {
      break
    }
    if {[llength $next] != 1 || [dict exists $chained [[lindex $next 0] getName]]} {
      lappend broken "[$bterm getName] at [$net getName] after $length flops"
      break
    }
    set flop [lindex $next 0]
    dict set chained [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "SPARES chain [$bterm getName] $length flops"
}
set unchained {}
foreach flop $flops {
  if {![dict exists $chained [$flop getName]]} {
    lappend unchained [$flop getName]
  }
}
result [expr {$chains > 0 && [llength $broken] == 0}] "$chains scan chains walked to an output[listed $broken]"
result [expr {[llength $flops] > 0 && [llength $unchained] == 0}] \
  "spare flops in a scan chain, [llength $unchained] outside[listed $unchained]"

# TIED INPUTS
set open {}
dict for {index insts} $members {
  foreach inst $insts {
    if {[dict exists $used $index] && [lsearch -exact [dict get $used $index] $inst] >= 0} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set pins [list [$inst findITerm D]]
    } else {
      set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {[llength $open] == 0}] "spare inputs tied, [llength $open] open[listed $open]"

# ANCHORS
# A set is beside an instance when all its members lie within SPARE_BESIDE um of the centre of
# the instance's cells.
foreach anchor $anchors {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst $cells {
    if {[string match $anchor/* [$inst getName]]} {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    result 0 "cells under $anchor found"
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set near {}
  foreach extent $reaches_all {
    if {[set_distance $x $y $extent] <= $beside * $dbu} {
      lappend near spare_[lindex $extent 0]
    }
  }
  result [expr {[llength $near] >= 2}] \
    "[llength $near] sets within $beside um of $anchor at ([um $x], [um $y])[listed $near]"
}

if {$failures > 0} {
  puts "SPARES FAIL $failures misses"
  exit 1
}
puts "SPARES PASS"
