# The flow sources hooks inside a procedure, so the names that the procedures share are global.
source $::env(TOP_OUTLINE_TCL)
global top_outline

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# SPINE
# Points of the floorplan, in um. A wire from the west strip to the band runs up or down the
# strip, through the gap north or south of the front end, down or up the channel east of it
# and, to pass the keep-out, along the routing lane on that side.
set ::fe_west $top_outline(frontend_x)
set ::fe_east [expr {$::fe_west + $top_outline(frontend_width)}]
set ::fe_south $top_outline(frontend_y)
set ::fe_north [expr {$::fe_south + $top_outline(frontend_height)}]
set ::side_limit [expr {($::fe_west + $::fe_east) / 2}]
set ::strip_x [expr {($top_outline(core_llx) + $::fe_west) / 2}]
set ::channel_x [expr {($::fe_east + $top_outline(slice0_x)) / 2}]
set ::gap_y(north) [expr {($::fe_north + $top_outline(core_ury)) / 2}]
set ::gap_y(south) [expr {($top_outline(core_lly) + $::fe_south) / 2}]
set reach [expr {$top_outline(keepout_half) + $top_outline(keepout_halo)}]
set ::lane_y(north) [expr {($top_outline(keepout_y) + $reach + $top_outline(band_north)) / 2}]
set ::lane_y(south) [expr {($top_outline(band_south) + $top_outline(keepout_y) - $reach) / 2}]
set ::lane_west [expr {$top_outline(keepout_x) - $reach}]
set ::band_south $top_outline(band_south)
set ::band_north $top_outline(band_north)
set ::core [list $top_outline(core_llx) $top_outline(core_lly) $top_outline(core_urx) $top_outline(core_ury)]

# No buffer may stand on a partition or in the band over the keep-out's width, which has no
# rows. A point there moves 1 um past the nearest edge that leads out of all of them. The band's
# box reaches 1 um past the slices' edges, because a point on the seam between the band and a
# slice is outside both and yet has no row within 20 um over that width.
set ::forbidden [list [list $::lane_west [expr {$::band_south - 1}] [expr {$top_outline(keepout_x) + $reach}] [expr {$::band_north + 1}]]]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::forbidden [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
  }
}

proc outside_all {x y} {
  foreach box $::forbidden {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc legal_point {point} {
  lassign $::core cx0 cy0 cx1 cy1
  lassign $point x y
  set x [expr {min(max($x, $cx0 + 1), $cx1 - 1)}]
  set y [expr {min(max($y, $cy0 + 1), $cy1 - 1)}]
  set candidates [list [list $x $y]]
  for {set round 0} {$round < 3} {incr round} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {[outside_all $cx $cy]} {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
    set next {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      foreach box $::forbidden {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          lappend next [list [expr {$x0 - 1}] $cy] [list [expr {$x1 + 1}] $cy] [list $cx [expr {$y0 - 1}]] [list $cx [expr {$y1 + 1}]]
        }
      }
    }
    set candidates [lmap candidate $next {
      lassign $candidate cx cy
      expr {$cx > $cx0 && $cx < $cx1 && $cy > $cy0 && $cy < $cy1 ? [list $cx $cy] : [continue]}
    }]
  }
  utl::error FLW 976 "no legal place for a buffer near ($x, $y)"
}

proc side_of {point} {
  return [expr {[lindex $point 0] < $::side_limit ? "west" : "east"}]
}

# Path from a point west of the front end's middle to one east of it, through one gap.
proc corridor {from to gap} {
  lassign $from x y
  set in_gap [expr {$gap eq "north" ? $y > $::fe_north : $y < $::fe_south}]
  if {$x < $::strip_x || !$in_gap} {
    set path [list $from [list $::strip_x $y] [list $::strip_x $::gap_y($gap)]]
  } else {
    set path [list $from [list $x $::gap_y($gap)]]
  }
  lassign $to x y
  lappend path [list $::channel_x $::gap_y($gap)]
  if {$x > $::lane_west} {
    lappend path [list $::channel_x $::lane_y($gap)] [list $x $::lane_y($gap)]
  } else {
    lappend path [list $::channel_x $y]
  }
  lappend path $to
  return $path
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Manhattan path between two points, through the shorter gap when they lie on either side of
# the front end.
proc route {from to} {
  if {[side_of $from] eq [side_of $to]} {
    return [list $from [list [lindex $from 0] [lindex $to 1]] $to]
  }
  set reverse [expr {[side_of $from] eq "east"}]
  set west [expr {$reverse ? $to : $from}]
  set east [expr {$reverse ? $from : $to}]
  set best {}
  foreach gap {north south} {
    set path [corridor $west $east $gap]
    if {$best eq "" || [path_length $path] < [path_length $best]} {
      set best $path
    }
  }
  return [expr {$reverse ? [lreverse $best] : $best}]
}

# Points spaced evenly along a path, at most spacing apart, ends excluded.
proc spaced_points {path spacing} {
  set length [path_length $path]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  set walked 0.0
  set target [expr {$length / $count}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {[llength $points] < $count - 1 && $walked + $leg >= $target} {
      set fraction [expr {($target - $walked) / $leg}]
      lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
      set target [expr {$target + $length / $count}]
    }
    set walked [expr {$walked + $leg}]
  }
  return $points
}

# Repeater places along a path. A path through a gap gets one in the middle of the gap, so
# that no wire left between two repeaters has pins facing each other across the front end.
proc repeater_points {path spacing} {
  set middle -1
  for {set index 0} {$index < [llength $path] - 1} {incr index} {
    lassign [lindex $path $index] ax ay
    lassign [lindex $path $index+1] bx by
    if {$ay == $by && ($ay > $::fe_north || $ay < $::fe_south) && min($ax, $bx) < $::side_limit && max($ax, $bx) > $::side_limit} {
      set middle $index
    }
  }
  if {$middle < 0} {
    return [list [lmap point [spaced_points $path $spacing] {legal_point $point}] {}]
  }
  lassign [lindex $path $middle] ax ay
  lassign [lindex $path $middle+1] bx by
  set gap_point [list [expr {($ax + $bx) / 2}] $ay]
  set before [concat [lrange $path 0 $middle] [list $gap_point]]
  set after [concat [list $gap_point] [lrange $path $middle+1 end]]
  set points [concat [spaced_points $before $spacing] [list $gap_point] [spaced_points $after $spacing]]
  return [list [lmap point $points {legal_point $point}] [legal_point $gap_point]]
}

proc term_point {term} {
  if {[string match *dbITerm* $term]} {
    lassign [$term getAvgXY] ok x y
  } else {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer between the net and the given loads, returned as its input pin.
proc add_buffer {net loads master point} {
  set buffer [insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [legal_point $point] -buffer_name $::prefix -net_name ${::prefix}_net]
  incr ::inserted
  return [sta::find_pin "[[sta::sta_to_db_inst $buffer] getName]/A"]
}

# A chain of repeaters from the net's driver to one load along a path. The wire that leaves the
# repeater in the gap is kept from later repair, which would otherwise remove that repeater
# where its estimate draws the joined wire straight across the front end. Marking the repeater
# itself stopped the hold repair at global routing (RSZ-3009, a net whose only load it may not
# touch).
proc add_chain {net load path} {
  lassign [repeater_points $path $::spacing] points gap_point
  set pins [list $load]
  foreach point [lreverse $points] {
    lappend pins [add_buffer $net [list [lindex $pins end]] $::chain_master $point]
    if {$point eq $gap_point} {
      set kept [[sta::sta_to_db_pin [lindex $pins end]] getInst]
    }
  }
  if {[info exists kept]} {
    [[$kept findITerm Y] getNet] setDoNotTouch 1
  }
}

# Loads split along their longer span until a group has at most limit loads within span um.
proc split_groups {items limit span} {
  set xs [lsort -real [lmap item $items {lindex $item 1 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && max($dx, $dy) <= $span} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

proc center_of {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1 0]}]
    set sy [expr {$sy + [lindex $item 1 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# One side's loads gathered level by level into a single pin at the top of a tree.
proc side_tree {net items} {
  foreach {limit span master} $::levels {
    if {[llength $items] <= 1} {
      break
    }
    set next {}
    foreach group [split_groups $items $limit $span] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set point [center_of $group]
      set pin [add_buffer $net [lmap item $group {lindex $item 0}] $master $point]
      lappend next [list $pin [legal_point $point]]
    }
    set items $next
  }
  if {[llength $items] > 1} {
    utl::error FLW 971 "[$net getName] keeps [llength $items] tree tops after the last level"
  }
  return [lindex $items 0]
}

# A net gets one tree on each side of the front end. Far from the driver, the top of a tree
# is reached by a chain along the spine.
proc build_tree {net whole} {
  set driver [lindex [concat [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] \
    [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]] 0]
  if {$driver eq ""} {
    utl::error FLW 975 "[$net getName] has no driver"
  }
  set origin [term_point $driver]
  set sides [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set point [term_point $iterm]
      dict lappend sides [side_of $point] [list [sta_pin $iterm] $point]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set point [term_point $bterm]
      dict lappend sides [side_of $point] [list [sta::find_pin [$bterm getName]] $point]
    }
  }
  set crossed 0
  dict for {side items} $sides {
    if {[llength $items] == 0 || (!$whole && $side eq [side_of $origin])} {
      continue
    }
    lassign [side_tree $net $items] top point
    if {$side ne [side_of $origin] || [path_length [route $origin $point]] > $::spacing} {
      add_chain $net $top [route $origin $point]
      incr crossed [expr {$side ne [side_of $origin]}]
    }
  }
  return $crossed
}

# A signal net crosses the front end when it has pins facing each other across it, level with
# it, so that no L-shaped wire between them passes it. Each one, other than those named,
# keeps its driver's side as it is and reaches the other side by a chain along the spine.
proc chain_crossing_nets {skip} {
  set ::prefix spine_repeater
  set before $::inserted
  set crossing {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skip} {
      continue
    }
    set sides {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      lassign [term_point $term] x y
      if {$y > $::fe_south && $y < $::fe_north && ($x < $::fe_west + 1 || $x > $::fe_east - 1)} {
        dict set sides [side_of [list $x $y]] 1
      }
    }
    if {[dict size $sides] == 2} {
      lappend crossing $net
    }
  }
  set chains 0
  foreach net $crossing {
    set added [build_tree $net 0]
    if {$added == 0} {
      utl::warn FLW 977 "[$net getName] crosses the front end, but no load on the far side was reached"
    }
    incr chains $added
  }
  utl::info FLW 974 "[expr {$::inserted - $before}] spine repeaters on $chains of [llength $crossing] nets across the front end."
}

set ::spacing 60.0
set ::chain_master BUFx6f_ASAP7_75t_L
set ::levels {24 20 BUFx4f_ASAP7_75t_L 8 60 BUFx6f_ASAP7_75t_L 8 120 BUFx6f_ASAP7_75t_L 8 400 BUFx6f_ASAP7_75t_L}
set ::inserted 0

# A net that ends at a partition's pin and runs further than limit um along its route gets
# repeaters through the channels, spaced as the spine's chains. The partitions' timing views
# carry no slew limit on their pins, so the stock repair leaves such a net alone however long
# it is: in top run r18 the front end's port buffers (BUFx2) drove 220 um to the east slices
# with 1,136 ps of slew at the slice's pin in flat timing (limit 320 ps). Clock nets are left
# to the tree, and nets that are marked keep their wiring.
proc chain_long_nets {limit} {
  set ::prefix band_repeater
  set before $::inserted
  set long {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$clock || $driver eq ""} {
      continue
    }
    set at_partition [expr {[string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock]}]
    set origin [term_point $driver]
    set worst 0.0
    foreach load $loads {
      if {!$at_partition && !([string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock])} {
        continue
      }
      set worst [expr {max($worst, [path_length [route $origin [term_point $load]]])}]
    }
    if {$worst > $limit} {
      lappend long $net
    }
  }
  foreach net $long {
    build_tree $net 1
  }
  utl::info FLW 979 "[expr {$::inserted - $before}] band repeaters on [llength $long] nets at the partitions longer than $limit um."
}
