# ROUTING MARGINS
# The same setup margin for the repair at global routing as at the partitions.
source flow/common/route_margin.tcl
# With the die margins beside the slices closed (below), the nets that ran there take the lanes
# beside the keep-out, and the first try of r29 stopped with GRT-0116: an overflow of one track
# in seven gcells at the lanes' west end (x 66 um, y 88 and 139 to 148 um) and at the corner of
# the west channel and the band, with the router's hint to lower the adjustment to 20%. The
# top's layers keep 20% of their tracks in hand instead of 25%; its routing uses 18% of them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# REPAIR BUFFERS ON THE PARTITIONS
# The repair at global routing buffers along each net's Steiner tree, which crosses the
# partitions, and the stock step then legalizes with no way to say where a buffer may go. The
# legalizer moves a cell at most 27 um (500 sites, 100 rows), and the middle of a slice is 42 um
# from its nearest row. In r19 four repair buffers were left so, and in r20 one on the north
# edge of u_slice0, where the partition meets the core's edge, 46 um from a row; both runs
# stopped with DPL-0036. Each legalization of this step therefore first moves every cell that
# stands on a partition, within 0.5 um of one, or over the keep-out's rows, to the point outside
# them nearest to the middle of the pins that it connects, by the spine's rule (spine.tcl), and
# only then legalizes. No row lies within 2 um of a partition (MACRO_ROWS_HALO_X and _Y), so no
# legal cell is moved. The rows beside the keep-out's span end on its box, so that box gets no
# margin.
source flow/vdi_top/spine.tcl

set ::partition_boxes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::partition_boxes [list [expr {[$box xMin] / double($::dbu) - 0.5}] [expr {[$box yMin] / double($::dbu) - 0.5}] \
      [expr {[$box xMax] / double($::dbu) + 0.5}] [expr {[$box yMax] / double($::dbu) + 0.5}]]
  }
}

proc on_partition {x y} {
  if {![outside_all $x $y]} {
    return 1
  }
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The middle of the other pins on a cell's signal nets. A repair buffer placed on a partition
# stands on a Steiner point of a wire that the router cannot take, and in r21 the nearest point
# outside put one at the die's south edge between two slices, 93 um from the nearest spare set
# and far from both of its pins; the middle of the pins that it serves is where it belongs.
proc pins_middle {inst x y} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [concat [$net getITerms] [$net getBTerms]] {
      if {[string match *dbITerm* $other] && [$other getInst] eq $inst} {
        continue
      }
      lassign [term_point $other] px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return [list $x $y]
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc move_off_partitions {} {
  set moved 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {![on_partition $x $y]} {
      continue
    }
    lassign [legal_point [pins_middle $inst $x $y]] nx ny
    set half_width [expr {[$master getWidth] / 2.0 / $::dbu}]
    set half_height [expr {[$master getHeight] / 2.0 / $::dbu}]
    $inst setLocation [expr {round(($nx - $half_width) * $::dbu)}] [expr {round(($ny - $half_height) * $::dbu)}]
    incr moved
  }
  return $moved
}

if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
}
proc detailed_placement {args} {
  set moved [move_off_partitions]
  utl::info FLW 990 "$moved cells moved off the partitions and the keep-out before legalization."
  stock_detailed_placement {*}$args
}


# DIE MARGINS BESIDE THE SLICES
# The core ends 1.08 um inside the die, and the slices stand on the core's north and south edges,
# so the margins outside the core beside them were free to the router. In top_route_r28 three
# nets ran there on M2, up to 99 um under a south slice, and from there up the gap between the
# two south slices (r27 and r28 counted 3 such detours): their repeaters stood in that gap, 43
# to 82 um from the nearest spare set, and paths that the band serves in about half the wire
# took the long way. The margins along the slices' outer edges, the one between the south
# slices, and the east margin beside the slices get an obstruction on M1 to M6, so that the
# router takes the band and the channels. The north margin between the north slices holds the
# register port's pins and stays open, as do the west margin (the lanes' pins) and the east
# margin beside the band (the result pins). Nets still cross the margins on M7, which runs
# north and south only.
proc margin_obstructions {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
      lappend slices [$inst getBBox]
    }
  }
  if {[llength $slices] != 4} {
    utl::error FLW 991 "[llength $slices] slices found for the margin obstructions, 4 expected"
  }
  set boxes {}
  set band_south [$die yMin]
  set band_north [$die yMax]
  set south_x0 [$die xMax]
  set south_x1 [$die xMin]
  foreach box $slices {
    if {[$box yMin] <= [$core yMin]} {
      set south_x0 [expr {min($south_x0, [$box xMin])}]
      set south_x1 [expr {max($south_x1, [$box xMax])}]
      set band_south [expr {max($band_south, [$box yMax])}]
    } elseif {[$box yMax] >= [$core yMax]} {
      lappend boxes [list [$box xMin] [$core yMax] [$box xMax] [$die yMax]]
      set band_north [expr {min($band_north, [$box yMin])}]
    } else {
      utl::error FLW 992 "a slice stands on neither the core's north nor its south edge"
    }
  }
  lappend boxes [list $south_x0 [$die yMin] $south_x1 [$core yMin]]
  lappend boxes [list [$core xMax] [$die yMin] [$die xMax] $band_south]
  lappend boxes [list [$core xMax] $band_north [$die xMax] [$die yMax]]
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 6} {
      continue
    }
    foreach box $boxes {
      odb::dbObstruction_create $::block $layer {*}$box
      incr count
    }
  }
  utl::info FLW 993 "$count obstructions on M1 to M6 in the die margins beside the slices."
}
margin_obstructions
