# THE TOP'S SPARE STAGE
# A copy of the shared stage (flow/common/spares.tcl) with two changes for the top, so that the
# partitions' signed-off placements, which read the shared stage, stand as they are:
# - The sets must also reach the rows of the narrow channels (the front end's gaps, the channel
#   between the front end and the slices, and the gap between the north slices), not only the
#   logic placed there now. The tree, hold repair and the repairs at routing add cells in those
#   channels after this stage: in top_route_r28 a hold buffer in the north gap stood 26.6 um from
#   the nearest set, where the placed logic left a hole. The band and the west strip are
#   covered by their logic.
# - The planned reach keeps 2 um in hand instead of 3, because the channels' rows are now
#   covered as such and only the binning of cell centres (0.7 um) and legalization remain.
# - The two sets beside u_regs are reserved for Rev B's late-event bit and reach nothing in the
#   cover: once Rev B uses them, the other sets must still reach the cells round u_regs. On
#   r29's first placement, Rev B's spare check read 33.6 um at u_drain/_2364_ beside u_regs,
#   with both sets there and the set nearest read_data[2] used.
# Everything else is the shared stage's, line for line.
# SETTINGS
# SPARE_REACH (um) is the Manhattan distance from any cell to the farthest member of its
# nearest set. SPARE_SHARE (%) is the spare share of the cell area aimed at in the finished
# block, and SPARE_GROWTH the factor by which the other cells grow from here to the finished
# block. Fill is no cell area.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]
set share_target [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 2.1}]
set share_high 2.5
set clock_port [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "clk"}]
set vt [expr {[info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "L"}]

# Growth of the cells without taps from the resized placement to the closing repair, as
# measured in slice_route_r10, frontend_route_r14 and top_route_r13 (1.136, 1.230 and 1.336)
# and rounded up to the next 0.05.
set growth_table {vdi_slice 1.15 vdi_frontend 1.25 vdi_top 1.35}
if {[info exists ::env(SPARE_GROWTH)]} {
  set growth $::env(SPARE_GROWTH)
} elseif {[dict exists $growth_table $design]} {
  set growth [dict get $growth_table $design]
} else {
  set growth 1.25
}

# The planned reach keeps 3 um in hand for the 1 um binning of cell centres, for legalization
# and for cells that the clock tree and repair add later, because the check reads the final
# database.
set reach_margin [expr {[info exists ::env(SPARE_REACH_MARGIN)] ? $::env(SPARE_REACH_MARGIN) : 2.0}]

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
# Global placement and repair leave cells over the keep-out and over each other, and the sets
# are planned from legal positions.
detailed_placement

# SET CONTENTS
# A set stands in three rows, which keeps its members closer together than two rows would.
# The tie cell drives every gate input and the flops' D.
set set_rows [list \
  [list SDFHx1 sdfh_0 AOI22x1 aoi22_0 INVx1 inv_0] \
  [list SDFHx1 sdfh_1 OAI22x1 oai22_0 INVx1 inv_1 TIELOx1 tie] \
  [list NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1 XOR2x1 xor2_0 BUFx2 buf_0]]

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
set set_height [expr {[llength $set_rows] * $row_height}]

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
set layout [dict create rows $rows obstacles $obstacles set_width $set_width set_height $set_height \
  row_height $row_height site_width $site_width]

# CELL AREA AND LOGIC POINTS
# Taps and end caps count in the cell area, as in the utilization, but they do not grow and no
# set has to reach them. Cell centres are merged on a 1 um grid to keep the reach test short.
set cell_area 0
set tap_area 0
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  dict set points [list $x $y] 1
}
# CHANNEL ROWS
# Every 1 um of row in a narrow channel counts as a logic point, clear of the partitions and the
# keep-out (rows are cut round both).
source $::env(TOP_OUTLINE_TCL)
global top_outline
set fe_east [expr {$top_outline(frontend_x) + $top_outline(frontend_width)}]
set fe_north [expr {$top_outline(frontend_y) + $top_outline(frontend_height)}]
set slice0_east [expr {$top_outline(slice0_x) + $top_outline(slice_width)}]
set channels [list \
  [list $fe_east $top_outline(core_lly) $top_outline(slice0_x) $top_outline(core_ury)] \
  [list $slice0_east $top_outline(band_north) $top_outline(slice2_x) $top_outline(core_ury)] \
  [list $top_outline(frontend_x) $top_outline(core_lly) $fe_east $top_outline(frontend_y)] \
  [list $top_outline(frontend_x) $fe_north $fe_east $top_outline(core_ury)]]
set channel_points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    for {set x [expr {max($x0, [$box xMin]) + $dbu / 2}]} {$x < min($x1, [$box xMax])} {incr x $dbu} {
      set key [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      if {![dict exists $points $key]} {
        dict set points $key 1
        incr channel_points
      }
    }
  }
}
utl::info FLW 932 "$channel_points row points in [llength $channels] channels join the logic points."
set points [lmap key [dict keys $points] {list [expr {[lindex $key 0] * $dbu + $dbu / 2}] [expr {[lindex $key 1] * $dbu + $dbu / 2}]}]

# The nearest place for a set's lower left corner to (x, y), on abutting rows, clear of macros,
# blockages and the sets placed so far. Returns the box and each row's orientation, or {} where
# nothing fits.
proc find_spot {layout x y occupied} {
  dict with layout {}
  set best {}
  set best_distance -1
  dict for {row_y segments} $rows {
    set distance_y [expr {abs($row_y + $set_height / 2 - $y)}]
    if {$best_distance >= 0 && $distance_y >= $best_distance} {
      continue
    }
    set spans [lmap segment $segments {list [lindex $segment 0] [lindex $segment 1] [lindex $segment 0]}]
    set orients [list [lindex $segments 0 2]]
    for {set level 1} {$level * $row_height < $set_height && [llength $spans] > 0} {incr level} {
      set level_y [expr {$row_y + $level * $row_height}]
      if {![dict exists $rows $level_y]} {
        set spans {}
        break
      }
      set upper [dict get $rows $level_y]
      lappend orients [lindex $upper 0 2]
      set overlaps {}
      foreach span $spans {
        foreach segment $upper {
          set low [expr {max([lindex $span 0], [lindex $segment 0])}]
          set high [expr {min([lindex $span 1], [lindex $segment 1])}]
          if {$high > $low} {
            lappend overlaps [list $low $high [lindex $span 2]]
          }
        }
      }
      set spans $overlaps
    }
    foreach span $spans {
      lassign $span low high origin
      set high [expr {$high - $set_width}]
      if {$high < $low} {
        continue
      }
      set spot_x [expr {min($high, max($low, $x - $set_width / 2))}]
      set spot_x [expr {$origin + (($spot_x - $origin) / $site_width) * $site_width}]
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
        set best [list {*}$box {*}$orients]
        set best_distance $distance
      }
    }
  }
  return $best
}

# With u = x + y and v = x - y, the farthest corner of a box lies max(u - u_min, u_max - u,
# v - v_min, v_max - v) away.
proc box_reach {box x y} {
  lassign $box llx lly urx ury
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  return [expr {max($u - $llx - $lly, $urx + $ury - $u, $v - $llx + $ury, $urx - $lly - $v)}]
}

# The logic point farthest from its nearest set, as {distance x y}.
proc worst_reach {points spots} {
  set worst {-1 0 0}
  foreach point $points {
    lassign $point x y
    set nearest -1
    foreach spot $spots {
      set distance [box_reach $spot $x $y]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

proc open_count {key offsets open} {
  lassign $key i j
  set count 0
  foreach {di dj} $offsets {
    if {[dict exists $open [list [expr {$i + $di}] [expr {$j + $dj}]]]} {
      incr count
    }
  }
  return $count
}

proc reached_by {spot open bin cover} {
  lassign $spot llx lly urx ury
  set found {}
  for {set i [expr {($llx - $cover) / $bin}]} {$i <= ($urx + $cover) / $bin} {incr i} {
    for {set j [expr {($lly - $cover) / $bin}]} {$j <= ($ury + $cover) / $bin} {incr j} {
      set key [list $i $j]
      if {[dict exists $open $key] &&
          [box_reach $spot [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]] <= $cover} {
        lappend found $key
      }
    }
  }
  return $found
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

# COVER
# Logic points are binned again on a coarser grid. Sets are added one at a time where they
# reach the most bins that no set reaches yet, until every bin is reached. A bin counts as
# reached with half a bin in hand, which is as far as its points lie from its centre. Gains
# only fall as sets are added, so a stored gain bounds the true one and the search stops at the
# first stored gain that cannot beat the best found. A set whose every bin another set also
# reaches is dropped again afterwards, the latest first.
proc cover_spots {layout points spots bin planned {reserved 0}} {
  set cover [expr {$planned - $bin / 2}]
  set open {}
  foreach point $points {
    lassign $point x y
    dict set open [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
  }
  set demand $open
  set half_extent [expr {([dict get $layout set_width] + [dict get $layout set_height]) / 2}]
  set steps [expr {int(($cover - $half_extent) / $bin)}]
  set offsets {}
  for {set di -$steps} {$di <= $steps} {incr di} {
    for {set dj [expr {abs($di) - $steps}]} {$dj <= $steps - abs($di)} {incr dj} {
      lappend offsets $di $dj
    }
  }

  set fixed [llength $spots]
  foreach spot [lrange $spots $reserved end] {
    foreach key [reached_by $spot $open $bin $cover] {
      dict unset open $key
    }
  }
  set gains {}
  foreach key [dict keys $open] {
    dict set gains $key [open_count $key $offsets $open]
  }
  while {[dict size $open] > 0} {
    set best ""
    set best_gain 0
    foreach {key stored} [lsort -stride 2 -index 1 -integer -decreasing $gains] {
      if {$stored <= $best_gain} {
        break
      }
      set count [open_count $key $offsets $open]
      dict set gains $key $count
      if {$count > $best_gain} {
        set best $key
        set best_gain $count
      }
    }
    if {$best eq ""} {
      lassign [lindex [dict keys $open] 0] i j
      utl::error FLW 924 "no free spot for a spare set reaches the cells at ([expr {$i * $bin + $bin / 2}], [expr {$j * $bin + $bin / 2}]) dbu"
    }
    dict unset gains $best
    lassign $best i j
    set spot [find_spot $layout [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}] $spots]
    if {$spot eq ""} {
      continue
    }
    set reached [reached_by $spot $open $bin $cover]
    if {[llength $reached] == 0} {
      continue
    }
    lappend spots $spot
    foreach key $reached {
      dict unset open $key
    }
  }

  set reached_lists {}
  set counts {}
  foreach spot $spots {
    set reached [expr {[llength $reached_lists] < $reserved ? {} : [reached_by $spot $demand $bin $cover]}]
    lappend reached_lists $reached
    foreach key $reached {
      dict incr counts $key
    }
  }
  for {set index [expr {[llength $spots] - 1}]} {$index >= $fixed} {incr index -1} {
    set reached [lindex $reached_lists $index]
    if {[llength [lmap key $reached {expr {[dict get $counts $key] < 2 ? $key : [continue]}}]] > 0} {
      continue
    }
    foreach key $reached {
      dict incr counts $key -1
    }
    set spots [lreplace $spots $index $index]
  }
  return $spots
}

# The greedy cover depends on the binning, so three are tried and the fewest sets kept.
set planned [expr {int(($reach - $reach_margin) * $dbu)}]
set spots {}
foreach bin_um {2 3 4} {
  set trial [cover_spots $layout $points $anchor_spots [expr {$bin_um * $dbu}] $planned [llength $anchor_spots]]
  if {$spots eq "" || [llength $trial] < [llength $spots]} {
    set spots $trial
  }
}
set cover_count [llength $spots]

# SHARE
# More sets go where the logic lies farthest from a set, until the share aimed at in the
# finished block is reached.
set needed [expr {int(ceil($share_target / (100.0 - $share_target) * ($cell_area * $growth + $tap_area) / $set_area))}]
utl::info FLW 931 "Cell area [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2 and taps [format %.1f [expr {$tap_area / $dbu / $dbu}]] um2: $needed sets for [format %.1f $share_target]% at a growth of $growth, $cover_count for the reach."
set bin [expr {2 * $dbu}]
set demand {}
foreach point $points {
  lassign $point x y
  dict set demand [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
}
set nearest {}
foreach key [dict keys $demand] {
  lassign $key i j
  set x [expr {$i * $bin + $bin / 2}]
  set y [expr {$j * $bin + $bin / 2}]
  dict set nearest $key [tcl::mathfunc::min {*}[lmap spot [lrange $spots [llength $anchor_spots] end] {box_reach $spot $x $y}]]
}
while {[llength $spots] < $needed && [dict size $nearest] > 0} {
  set farthest [lindex [lsort -stride 2 -index 1 -integer -decreasing $nearest] 0]
  lassign $farthest i j
  set spot [find_spot $layout [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}] $spots]
  if {$spot eq ""} {
    dict unset nearest $farthest
    continue
  }
  lappend spots $spot
  dict for {key distance} $nearest {
    lassign $key i j
    dict set nearest $key [expr {min($distance, [box_reach $spot [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]])}]
  }
}
if {[llength $spots] < $needed} {
  utl::error FLW 929 "room for [llength $spots] spare sets, $needed needed"
}

# REACH
# The exact test on the 1 um points. A point missed here gets its own set.
for {set tries 0} {1} {incr tries} {
  lassign [worst_reach $points [lrange $spots [llength $anchor_spots] end]] worst x y
  if {$worst <= $planned} {
    break
  }
  set spot [find_spot $layout $x $y $spots]
  if {$tries >= 10 || $spot eq ""} {
    utl::error FLW 930 "cells at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um lie [expr {$worst / $dbu}] um from a spare set"
  }
  lappend spots $spot
}
set worst [expr {$worst / double($dbu)}]
set spare_area [expr {[llength $spots] * $set_area}]
set share [expr {100.0 * $spare_area / ($cell_area + $tap_area + $spare_area)}]
set share_finished [expr {100.0 * $spare_area / ($cell_area * $growth + $tap_area + $spare_area)}]
if {$share_finished > $share_high} {
  utl::warn FLW 928 "the reach needs $cover_count sets, [format %.2f $share_finished]% of the finished cell area"
}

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
  lassign $spot llx lly urx ury
  set name spare_${set_index}
  # A net named like the tie cell breaks every Verilog reader of the netlist.
  set tie_net [odb::dbNet_create $block ${name}_low]
  set flops {}
  set gates {}
  set tie ""
  set y $lly
  foreach members $set_rows orient [lrange $spot 4 end] {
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
    incr y $row_height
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
set beside_text [expr {[llength $anchors] > 0 ? "[llength $anchor_spots] beside [join $anchors { and }]" : "none beside an anchor"}]
utl::info FLW 927 "Placed $set_index spare sets ($beside_text, [expr {$cover_count - [llength $anchor_spots]}] for the reach, [expr {$set_index - $cover_count}] for the share): [format %.1f [expr {double($spare_area) / $dbu / $dbu}]] um2, [format %.2f $share]% of the cell area now and [format %.2f $share_finished]% at a growth of $growth, planned reach [format %.1f $worst] um."
