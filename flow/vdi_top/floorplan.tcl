# The flow sources hooks inside a procedure, so the shared names are global.
source $::env(TOP_OUTLINE_TCL)
global top_outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# PARTITIONS
# The front end stands at the west. Slices 0 and 2 stand north of the band with their ports on
# the south edge, and slices 1 and 3 are mirrored south of it so that their ports face north.
set placements [list \
  u_frontend $top_outline(frontend_x) $top_outline(frontend_y) R0 \
  u_slice0 $top_outline(slice0_x) $top_outline(north_y) R0 \
  u_slice2 $top_outline(slice2_x) $top_outline(north_y) R0 \
  u_slice1 $top_outline(slice0_x) $top_outline(south_y) MX \
  u_slice3 $top_outline(slice2_x) $top_outline(south_y) MX]

foreach {name x y orientation} $placements {
  if {[$block findInst $name] eq "NULL"} {
    error "partition $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUT
# The sensor's supply TSVs pass through here. The square and its halo get a hard placement
# blockage and an obstruction on every routing and cut layer, so neither cells, signal wires
# nor the supply grid enter it.
set reach [expr {$top_outline(keepout_half) + $top_outline(keepout_halo)}]
set keepout_box [list \
  [expr {round(($top_outline(keepout_x) - $reach) * $dbu)}] \
  [expr {round(($top_outline(keepout_y) - $reach) * $dbu)}] \
  [expr {round(($top_outline(keepout_x) + $reach) * $dbu)}] \
  [expr {round(($top_outline(keepout_y) + $reach) * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# Rows are split around the keep-out over the band's whole height, so no tap, endcap, filler or
# cell lands in the keep-out or in the lanes beside it, whose tracks are left to the wires that
# pass. cut_rows sees only macros, not placement blockages.
lassign $keepout_box keepout_llx keepout_lly keepout_urx keepout_ury
set band_south [expr {round($top_outline(band_south) * $dbu)}]
set band_north [expr {round($top_outline(band_north) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_south || [$box yMin] >= $band_north} {
    continue
  }
  if {[$box xMax] <= $keepout_llx || [$box xMin] >= $keepout_urx} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_llx - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + int(ceil(double($keepout_urx - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# SCAN
source scripts/scan_swap.tcl
