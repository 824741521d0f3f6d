set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# A flow setting from the level's config.mk or a file that it includes.
proc setting {name} {
  set files [list $::env(CHECK_CONFIG)]
  for {set index 0} {$index < [llength $files]} {incr index} {
    set text [read [open [lindex $files $index]]]
    if {[regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
      return [string trim $value]
    }
    foreach {line included} [regexp -all -inline -line {^-?include\s+(\S+)$} $text] {
      if {[file exists $included]} {
        lappend files $included
      }
    }
  }
  error "$::env(CHECK_CONFIG) does not set $name"
}

# DATABASE
# A placed database is read as it stands. A DEF case also needs the LEFs of its partitions.
if {[string match *.odb $::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box llx lly urx ury} {
  return [expr {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury}]
}

proc layer_number {name} {
  if {![regexp {^M(\d)$} $name -> number]} {
    return 0
  }
  return $number
}

# Edge of the die that a pin lies on.
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc check_pins {pattern side {low ""} {high ""}} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set along [expr {$side in {north south} ? [um [$box xCenter]] : [um [$box yCenter]]}]
    if {[pin_side $bterm] ne $side || ($low ne "" && ($along < $low || $along > $high))} {
      lappend wrong [$bterm getName]
    }
  }
  set where [expr {$low eq "" ? "" : [format " between %.1f and %.1f um" $low $high]}]
  result [expr {$count > 0 && [llength $wrong] == 0}] \
    "pins $pattern: $count on the $side edge$where ([llength $wrong] elsewhere [lrange $wrong 0 3])"
}

# Segments {layer llx lly urx ury} of a routed net, decoded from its wire. A via counts on its
# top layer.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        lappend segments [list $layer [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } else {
        set layer [[[$decoder getVia] getTopLayer] getName]
      }
      if {$last ne ""} {
        lassign $last x y
        lappend segments [list $layer $x $y $x $y]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

proc segment_overlaps {segment llx lly urx ury} {
  lassign $segment layer x1 y1 x2 y2
  return [expr {$x2 >= $llx && $x1 <= $urx && $y2 >= $lly && $y1 <= $ury}]
}

# MACROS
# Every macro is placed, fixed, on the manufacturing grid, inside the core and apart from the others.
set grid [expr {round([$tech getManufacturingGrid])}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set clear 0
    }
  }
  result [expr {$on_grid && $inside && $fixed && $clear}] \
    "macro [$inst getName]: on grid $on_grid, inside core $inside, fixed $fixed, no overlap $clear"
}

# UTILIZATION
# Placed standard-cell area, taps and buffers included and fill left out, over the core less
# the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# ROUTING LAYERS
# The flow's own limit and every wire, special wire and pin in the database stay within the
# level's layers.
proc highest_layers {} {
  set signal 0
  set supply 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach segment [wire_segments $wire] {
        set signal [expr {max($signal, [layer_number [lindex $segment 0]])}]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [[$box getBlockVia] getTopLayer]
        }
        set supply [expr {max($supply, [layer_number [$layer getName]])}]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set number [layer_number [[$box getTechLayer] getName]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set supply [expr {max($supply, $number)}]
        } else {
          set signal [expr {max($signal, $number)}]
        }
      }
    }
  }
  return [list $signal $supply]
}

proc check_layers {signal_limit supply_limit} {
  set flow_limit [layer_number [setting MAX_ROUTING_LAYER]]
  lassign [highest_layers] signal supply
  result [expr {$flow_limit <= $signal_limit}] "flow routes signals up to M$flow_limit (limit M$signal_limit)"
  result [expr {$signal <= $signal_limit}] "highest signal layer M$signal (limit M$signal_limit)"
  result [expr {$supply > 0 && $supply <= $supply_limit}] "highest supply layer M$supply (limit M$supply_limit)"
  return $supply
}

# SCAN
# Each declared chain runs from its scan_in port through scan flops, or through a partition's
# own chain, to its scan_out port, with repair buffers passed over. Together the chains take
# every scan flop of the level. Before stitching only the ports are checked.
proc scan_successor {net depth} {
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      return [list flop $inst]
    }
    if {[$master isBlock] && $pin eq "scan_in"} {
      return [list partition $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm]
    }
  }
  if {$depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc check_chains {ports} {
  set scan_flops [lsearch -all -inline -not [lmap inst [$::block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : ""}}] {}]
  set stitched 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
  set chained 0
  foreach port $ports {
    set scan_in [$::block findBTerm "scan_in$port"]
    set scan_out [$::block findBTerm "scan_out$port"]
    result [expr {$scan_in ne "NULL" && $scan_out ne "NULL"}] "chain scan_in$port to scan_out$port declared"
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || $stitched == 0} {
      continue
    }
    set net [$scan_in getNet]
    set flops 0
    set partitions {}
    set last ""
    set end ""
    while {$net ne "NULL" && $flops <= [llength $scan_flops]} {
      lassign [scan_successor $net 0] kind object
      if {$kind eq "flop"} {
        incr flops
        set last $object
        set net [[$object findITerm QN] getNet]
      } elseif {$kind eq "partition"} {
        lappend partitions [$object getName]
        set last $object
        set net [[$object findITerm scan_out] getNet]
      } else {
        if {$kind eq "port"} {
          set end [$object getName]
        }
        break
      }
    }
    set reaches [expr {$end eq "scan_out$port"}]
    set clean_end [expr {$last ne "" && ![string match *first_stage* [$last getName]]}]
    result [expr {$reaches && $last ne "" && $clean_end}] \
      "chain scan_in$port: $flops flops, partitions {$partitions}, ends at '$end', not on a synchronizer first stage $clean_end"
    incr chained $flops
  }
  if {$stitched == 0} {
    puts "NOTE scan chains not stitched yet: [llength $scan_flops] scan flops"
  } else {
    result [expr {$chained == [llength $scan_flops]}] "chains take $chained of [llength $scan_flops] scan flops"
  }
  set plain [lsearch -all -inline -regexp [lmap inst [$::block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]
  result [expr {[llength $plain] == 0}] "no flop without scan ([llength $plain] found)"
}

# TOP LEVEL
if {$level eq "vdi_top"} {
  source $::env(CHECK_OUTLINE)
  array set outline [array get top_outline]
  set width $outline(die_width)
  set height $outline(die_height)

  # Partitions
  set expected {u_frontend R0 u_slice0 R0 u_slice2 R0 u_slice1 MX u_slice3 MX}
  foreach {name orient} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result 0 "partition $name present"
      continue
    }
    set partition($name) [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "partition $name orientation [$inst getOrient] (want $orient)"
  }
  if {[array size partition] == 5} {
    set front $partition(u_frontend)
    result [expr {[um [$front xMax]] <= $width / 3 - 24.0 + 0.001}] \
      [format "front end east edge %.2f um, at most W/3 - 24 = %.2f um" [um [$front xMax]] [expr {$width / 3 - 24.0}]]
    foreach name {u_slice0 u_slice2} {
      result [expr {[um [$partition($name) yMin]] >= $outline(band_north) - 0.001}] \
        [format "%s north of the band (south edge %.2f, band top %.2f)" $name [um [$partition($name) yMin]] $outline(band_north)]
    }
    foreach name {u_slice1 u_slice3} {
      result [expr {[um [$partition($name) yMax]] <= $outline(band_south) + 0.001}] \
        [format "%s south of the band (north edge %.2f, band bottom %.2f)" $name [um [$partition($name) yMax]] $outline(band_south)]
    }

    # Channels: every gap between partitions or to the core edge is at most 12 um.
    set gaps [list \
      "front end to north core edge" [expr {[$core yMax] - [$front yMax]}] \
      "front end to south core edge" [expr {[$front yMin] - [$core yMin]}] \
      "front end to u_slice0" [expr {[$partition(u_slice0) xMin] - [$front xMax]}] \
      "front end to u_slice1" [expr {[$partition(u_slice1) xMin] - [$front xMax]}] \
      "u_slice0 to u_slice2" [expr {[$partition(u_slice2) xMin] - [$partition(u_slice0) xMax]}] \
      "u_slice1 to u_slice3" [expr {[$partition(u_slice3) xMin] - [$partition(u_slice1) xMax]}] \
      "u_slice2 to east core edge" [expr {[$core xMax] - [$partition(u_slice2) xMax]}] \
      "u_slice3 to east core edge" [expr {[$core xMax] - [$partition(u_slice3) xMax]}] \
      "u_slice0 to north core edge" [expr {[$core yMax] - [$partition(u_slice0) yMax]}] \
      "u_slice2 to north core edge" [expr {[$core yMax] - [$partition(u_slice2) yMax]}] \
      "u_slice1 to south core edge" [expr {[$partition(u_slice1) yMin] - [$core yMin]}] \
      "u_slice3 to south core edge" [expr {[$partition(u_slice3) yMin] - [$core yMin]}]]
    foreach {name gap} $gaps {
      result [expr {[um $gap] >= 0 && [um $gap] <= 12.0}] [format "gap %s %.2f um (at most 12)" $name [um $gap]]
    }
  }

  # Keep-out: a hard placement blockage and an obstruction on every routing and cut layer over
  # the square and its halo, and nothing inside it.
  set reach [expr {$outline(keepout_half) + $outline(keepout_halo)}]
  set llx [expr {round(($outline(keepout_x) - $reach) * $dbu)}]
  set lly [expr {round(($outline(keepout_y) - $reach) * $dbu)}]
  set urx [expr {round(($outline(keepout_x) + $reach) * $dbu)}]
  set ury [expr {round(($outline(keepout_y) + $reach) * $dbu)}]
  proc covers {box} {
    upvar llx llx lly lly urx urx ury ury
    return [expr {[$box xMin] <= $llx && [$box yMin] <= $lly && [$box xMax] >= $urx && [$box yMax] >= $ury}]
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
      set blocked 1
    }
  }
  result $blocked [format "keep-out placement blockage over (%.1f %.1f) to (%.1f %.1f)" [um $llx] [um $lly] [um $urx] [um $ury]]
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox]]} {
      lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [lsearch -exact $obstructed [$layer getName]] < 0} {
      lappend missing [$layer getName]
    }
  }
  result [expr {[llength $missing] == 0}] "keep-out obstruction on every routing and cut layer (missing: $missing)"
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $llx $lly $urx $ury]} {
      lappend intruders [$inst getName]
    }
  }
  result [expr {[llength $intruders] == 0}] "no cell or macro in the keep-out ([llength $intruders] found [lrange $intruders 0 3])"
  set wires 0
  set supply 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach segment [wire_segments $wire] {
        if {[segment_overlaps $segment $llx $lly $urx $ury]} {
          incr wires
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $llx $lly $urx $ury]} {
          incr supply
        }
      }
    }
  }
  result [expr {$wires == 0}] "no signal wire in the keep-out ($wires shapes)"
  result [expr {$supply == 0}] "no supply shape in the keep-out ($supply shapes)"

  # Slice ports east of the keep-out, so that the band's lanes carry wires past it only
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set west_most ""
    foreach iterm [$inst getITerms] {
      lassign [$iterm getAvgXY] has_shape pin_x
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || !$has_shape} {
        continue
      }
      if {$west_most eq "" || $pin_x < $west_most} {
        set west_most $pin_x
      }
    }
    result [expr {$west_most ne "" && $west_most >= $urx}] \
      [format "%s ports east of the keep-out (westmost %.2f, keep-out ends %.2f)" $name [um [expr {$west_most eq "" ? 0 : $west_most}]] [um $urx]]
  }

  # Pins
  check_pins lane_* west
  check_pins clk west
  check_pins rst_n west
  check_pins res_* east $outline(band_south) $outline(band_north)
  if {[info exists partition(u_slice0)]} {
    check_pins reg_* north [um [$partition(u_slice0) xMax]] [um [$partition(u_slice2) xMin]]
  }

  # Layers, supply mesh and scan
  set supply_top [check_layers 7 9]
  set mesh {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            lappend mesh [[$shape getTechLayer] getName]
          }
        }
      }
    }
  }
  result [expr {"M8" in $mesh && "M9" in $mesh}] "supply mesh on M8 and M9"
  check_chains {{[0]} {[1]} {[2]} {[3]} {[4]} {[5]} {[6]}}
  puts [format "NOTE own logic %.0f um2 of cells" $cell_area]
}

# PARTITIONS
# Macros by master and bank index: slice banks 0 and 1 on the west edge (MY), 2 and 3 on the
# east edge (R0); front-end SRAMs on the west edge (MY). Each stands flush with its core edge.
proc check_macro_edges {master rule} {
  set found 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr found
    if {![regexp {(?:g_bank\\?\[|u_bank)(\d)} [$inst getName] -> bank]} {
      result 0 "[$inst getName] belongs to no bank"
      continue
    }
    set edge [dict get $rule $bank]
    set box [$inst getBBox]
    set want [expr {$edge eq "west" ? "MY" : "R0"}]
    set flush [expr {$edge eq "west" ? [$box xMin] - [$::core xMin] : [$::core xMax] - [$box xMax]}]
    result [expr {[$inst getOrient] eq $want && [um $flush] <= 0.5}] \
      [format "%s on the %s edge: orientation %s (want %s), %.2f um from the edge" [$inst getName] $edge [$inst getOrient] $want [um $flush]]
  }
  result [expr {$found == 4}] "four $master macros ($found found)"
}

if {$level in {vdi_slice vdi_frontend}} {
  set target [dict get {vdi_slice 54.0 vdi_frontend 47.0} $level]
  result [expr {abs($utilization - $target) <= 4.0}] [format "utilization %.1f%% (target %.0f%%, within 4 points)" $utilization $target]
  check_layers 6 6
  check_chains {{}}
}

if {$level eq "vdi_slice"} {
  check_macro_edges fakeregfile_128x64 {0 west 1 west 2 east 3 east}
  # Ports stand on the south edge east of local x 53 um, which keeps the western slices' ports
  # clear of the top's keep-out.
  foreach pattern {clk rst_n scan_* inc_* ret_* drn_*} {
    check_pins $pattern south 53.0 [um [$core xMax]]
  }
}

if {$level eq "vdi_frontend"} {
  check_macro_edges fakeram_256x64 {0 west 1 west 2 west 3 west}
  foreach pattern {lk_* ret_*} {
    check_pins $pattern west
  }
  foreach pattern {inc* cfg_*} {
    check_pins $pattern east
  }
}

puts [format "NOTE %s utilization %.1f%%, cells %.0f um2, core %.0f um2, macros %.0f um2" $level $utilization $cell_area $core_area $macro_area]
if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS"
