# SETTINGS
# SPARE_PITCH (um) is the widest grid allowed, SPARE_REACH (um) the Manhattan distance from any
# cell to the farthest member of its nearest set, and SPARE_SHARE (%) the least share of the cell
# area that the sets must take. The grid is made denser until both hold. The share is aimed at
# 2.2% because the clock tree and hold repair add about a tenth to the cell area afterwards.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set pitch_limit [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 22.0}]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]
set share_target [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 2.2}]
set clock_port [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "clk"}]
set vt [expr {[info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "L"}]

# The planned reach keeps 3 um in hand for the 1 um binning of cell centres, for legalization
# and for cells that the clock tree and repair add later, because the check reads the final
# database.
set reach_margin 3.0

# Two sets stand beside each of these instances, for the ECOs that are planned there.
set anchor_table {vdi_slice u_arbiter vdi_top u_regs}
if {[info exists ::env(SPARE_ANCHORS)]} {
  set anchors $::env(SPARE_ANCHORS)
} elseif {[dict exists $anchor_table $design]} {
  set anchors [list [dict get $anchor_table $design]]
} else {
  set anchors {}
}
set anchor_sets 2

if {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] > 0} {
  utl::error FLW 920 "$design already holds spare cells"
}

# LEGALIZE FIRST
# Global placement and repair leave cells over the keep-out and over each other, and the grid
# is planned from legal positions.
detailed_placement

# SET CONTENTS
# A set stands in two rows. The tie cell drives every gate input and the flops' D.
set set_rows [list \
  [list SDFHx1 sdfh_0 NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1 INVx1 inv_0] \
  [list SDFHx1 sdfh_1 AOI22x1 aoi22_0 OAI22x1 oai22_0 XOR2x1 xor2_0 INVx1 inv_1 BUFx2 buf_0 TIELOx1 tie]]

set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set set_width 0
set set_area 0
foreach members $set_rows {
  set width 0
  foreach {cell member} $members {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 921 "no master ${cell}_ASAP7_75t_$vt"
    }
    incr width [$master getWidth]
    set set_area [expr {$set_area + [$master getWidth] * [$master getHeight]}]
  }
  set set_width [expr {max($set_width, $width)}]
}
set set_width [expr {int(ceil(double($set_width) / $site_width)) * $site_width}]
set set_height [expr {2 * $row_height}]

# ROWS AND OBSTACLES
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set layout [dict create rows $rows obstacles $obstacles set_width $set_width set_height $set_height \
  row_height $row_height site_width $site_width]

# CELL AREA AND LOGIC POINTS
# Cell centres are merged on a 1 um grid to keep the reach test short. Taps are counted in the
# area, but they are no logic that a spare would serve.
set cell_area 0
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  dict set points [list $x $y] 1
}
set points [lmap key [dict keys $points] {list [expr {[lindex $key 0] * $dbu + $dbu / 2}] [expr {[lindex $key 1] * $dbu + $dbu / 2}]}]

# The nearest place for a set's lower left corner to (x, y), on two abutting rows, clear of
# macros, blockages and the sets placed so far. Returns {} where nothing fits.
proc find_spot {layout x y occupied} {
  dict with layout {}
  set best {}
  set best_distance -1
  dict for {row_y segments} $rows {
    if {![dict exists $rows [expr {$row_y + $row_height}]]} {
      continue
    }
    set distance_y [expr {abs($row_y + $row_height - $y)}]
    if {$best_distance >= 0 && $distance_y >= $best_distance} {
      continue
    }
    foreach lower $segments {
      foreach upper [dict get $rows [expr {$row_y + $row_height}]] {
        set low [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set high [expr {min([lindex $lower 1], [lindex $upper 1]) - $set_width}]
        if {$high < $low} {
          continue
        }
        set spot_x [expr {min($high, max($low, $x - $set_width / 2))}]
        set spot_x [expr {[lindex $lower 0] + (($spot_x - [lindex $lower 0]) / $site_width) * $site_width}]
        if {$spot_x < $low} {
          incr spot_x $site_width
        }
        if {$spot_x > $high} {
          continue
        }
        set box [list $spot_x $row_y [expr {$spot_x + $set_width}] [expr {$row_y + $set_height}]]
        set blocked 0
        foreach other [concat $obstacles $occupied] {
          if {[lindex $box 2] > [lindex $other 0] && [lindex $box 0] < [lindex $other 2] &&
              [lindex $box 3] > [lindex $other 1] && [lindex $box 1] < [lindex $other 3]} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        set distance [expr {abs($spot_x + $set_width / 2 - $x) + $distance_y}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list {*}$box [lindex $lower 2] [lindex $upper 2]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc spot_distance {spot x y} {
  lassign $spot llx lly urx ury
  return [expr {abs(($llx + $urx) / 2 - $x) + abs(($lly + $ury) / 2 - $y)}]
}

# Worst distance from a logic point to the farthest corner of its nearest set. With u = x + y
# and v = x - y, the farthest corner of a box lies max(u - u_min, u_max - u, v - v_min,
# v_max - v) away.
proc worst_reach {points spots} {
  set worst 0
  foreach point $points {
    lassign $point x y
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set nearest -1
    foreach spot $spots {
      lassign $spot llx lly urx ury
      set distance [expr {max($u - $llx - $lly, $urx + $ury - $u, $v - $llx + $ury, $urx - $lly - $v)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# ANCHOR SETS
set anchor_spots {}
foreach anchor $anchors {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $anchor/* [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 922 "no cells under $anchor"
  }
  for {set index 0} {$index < $anchor_sets} {incr index} {
    set spot [find_spot $layout [expr {$sum_x / $count}] [expr {$sum_y / $count}] $anchor_spots]
    if {$spot eq ""} {
      utl::error FLW 923 "no room for a spare set beside $anchor"
    }
    lappend anchor_spots $spot
  }
}

# GRID
# Candidate grids are tried from the sparsest up, down to half the widest pitch. Nodes with no
# logic within reach are dropped, and so are nodes whose nearest free spot lies farther than
# half a cell of the grid (their area is then a macro or the keep-out, which neighbouring nodes
# cover).
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set limit [expr {$pitch_limit * $dbu}]
set candidates {}
for {set columns [expr {int(ceil($core_width / $limit))}]} {$core_width / $columns >= $limit / 2} {incr columns} {
  for {set lines [expr {int(ceil($core_height / $limit))}]} {$core_height / $lines >= $limit / 2} {incr lines} {
    set skew [expr {abs(double($core_width) / $columns - double($core_height) / $lines)}]
    lappend candidates [list [expr {$columns * $lines}] $columns $lines $skew]
  }
}
set candidates [lsort -integer -index 0 [lsort -real -index 3 $candidates]]

set needed [expr {int(ceil($share_target / 100.0 * $cell_area / $set_area / (1 - $share_target / 100.0)))}]
set chosen {}
foreach candidate $candidates {
  lassign $candidate count columns lines
  if {$count + [llength $anchor_spots] < $needed} {
    continue
  }
  set pitch_x [expr {double($core_width) / $columns}]
  set pitch_y [expr {double($core_height) / $lines}]
  set nodes {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {int([$core yMin] + ($line + 0.5) * $pitch_y)}]
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach * $dbu} {
          set near 1
          break
        }
      }
      set spot [find_spot $layout $x $y $anchor_spots]
      if {$near && $spot ne ""} {
        lappend nodes [list [spot_distance $spot $x $y] $x $y]
      }
    }
  }

  # Nodes on free rows go first. A node moved off a macro is dropped when its set would come
  # closer than half a pitch to another set.
  set spots $anchor_spots
  set spacing [expr {min($pitch_x, $pitch_y) / 2}]
  foreach node [lsort -real -index 0 $nodes] {
    lassign $node moved x y
    set spot [find_spot $layout $x $y $spots]
    if {$spot eq "" || [spot_distance $spot $x $y] > ($pitch_x + $pitch_y) / 2} {
      continue
    }
    set crowded 0
    foreach other $spots {
      lassign $other llx lly urx ury
      if {[spot_distance $spot [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]] < $spacing} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend spots $spot
    }
  }
  set share [expr {100.0 * [llength $spots] * $set_area / ($cell_area + [llength $spots] * $set_area)}]
  if {$share < $share_target} {
    continue
  }
  set worst [expr {[worst_reach $points $spots] / double($dbu)}]
  if {$worst <= $reach - $reach_margin} {
    set chosen [list $spots $pitch_x $pitch_y $share $worst]
    break
  }
}
if {$chosen eq ""} {
  utl::error FLW 924 "no spare grid of $pitch_limit to [expr {$pitch_limit / 2}] um reaches every cell within [expr {$reach - $reach_margin}] um"
}
lassign $chosen spots pitch_x pitch_y share worst

# The load that continues the chain behind a flop: the next flop's SI or the scan-out buffer.
proc chain_load {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]) ||
        ($pin eq "A" && [string match *_scan_buffer [$inst getName]])} {
      return $iterm
    }
  }
  return ""
}

# SCAN NEIGHBOURS
# The two flops of a set are spliced into the chain behind the nearest flop on the free clock
# net, and take its scan enable net. The chains must therefore be stitched already. A
# synchronizer's first stage is never taken, because it must feed its second stage alone.
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  utl::error FLW 925 "clock port $clock_port has no net"
}
set clock_net [$clock_bterm getNet]
set first_stage_pattern [expr {[info exists ::env(SCAN_FIRST_STAGE)] ? $::env(SCAN_FIRST_STAGE) : "*first_stage*"}]
set neighbours {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match $first_stage_pattern [$inst getName]]} {
    lappend neighbours $inst
  }
}
set neighbours [lmap flop $neighbours {expr {[chain_load $flop] ne "" ? $flop : [continue]}}]
if {[llength $neighbours] == 0} {
  utl::error FLW 926 "no stitched scan flop on $clock_port to take the spare flops into its chain"
}

proc nearest_neighbour {neighbours x y} {
  set best ""
  set best_distance -1
  foreach flop $neighbours {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# CREATE
set set_index 0
set untouched {}
foreach spot $spots {
  lassign $spot llx lly urx ury lower_orient upper_orient
  set name spare_${set_index}
  # A net named like the tie cell breaks every Verilog reader of the netlist.
  set tie_net [odb::dbNet_create $block ${name}_low]
  set flops {}
  set gates {}
  set tie ""
  foreach members $set_rows y [list $lly [expr {$lly + $row_height}]] orient [list $lower_orient $upper_orient] {
    set x $llx
    foreach {cell member} $members {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] ${name}_$member]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      switch -glob $cell {
        SDF* { lappend flops $inst }
        TIE* { set tie $inst }
        default { lappend gates $inst }
      }
    }
  }

  [$tie findITerm L] connect $tie_net
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }

  set neighbour [nearest_neighbour $neighbours [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
  set previous $neighbour
  foreach flop $flops {
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set out_net [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm QN] connect $out_net
    set load [chain_load $previous]
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    $load disconnect
    $load connect $out_net
    set previous $flop
  }

  lappend untouched {*}$gates $tie $tie_net
  incr set_index
}

# SUPPLY AND DONT_TOUCH
# global_connect skips dont_touch cells, so the supply pins are joined first. The flops stay
# free of dont_touch, because the tree builder stops on a dont_touch sink.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# LEGALIZE
detailed_placement
set beside_text [expr {[llength $anchors] > 0 ? ", [llength $anchor_spots] of them beside [join $anchors { and }]," : ""}]
utl::info FLW 927 "Placed $set_index spare sets$beside_text on a grid of [format %.1f [expr {$pitch_x / $dbu}]] by [format %.1f [expr {$pitch_y / $dbu}]] um: [format %.2f $share]% of the cell area, planned reach [format %.1f $worst] um."
