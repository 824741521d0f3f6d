lassign $argv outline_tcl toml_path
source $outline_tcl

set bump_pitch 40.0
set pad_half 8.0
set mesh_pitch 8.0
set point_steps {-6.0 -3.0 0.0 3.0 6.0}

set reach [expr {$top_outline(keepout_half) + $top_outline(keepout_halo)}]
set keepout [list [expr {$top_outline(keepout_x) - $reach}] [expr {$top_outline(keepout_y) - $reach}] \
  [expr {$top_outline(keepout_x) + $reach}] [expr {$top_outline(keepout_y) + $reach}]]

# The mesh's straps stop short of the keep-out, so a source point within 2 um of it lies on no
# strap (a VSS point at (112, 114) stopped the drop analysis in top run r13).
set strap_clearance 2.0

proc near_keepout {x y} {
  lassign $::keepout llx lly urx ury
  set margin $::strap_clearance
  return [expr {$x > $llx - $margin && $x < $urx + $margin && $y > $lly - $margin && $y < $ury + $margin}]
}

proc overlaps_keepout {x y} {
  lassign $::keepout llx lly urx ury
  return [expr {$x + $::pad_half > $llx && $x - $::pad_half < $urx && $y + $::pad_half > $lly && $y - $::pad_half < $ury}]
}

# BUMPS
# VDD bumps start at (20, 20) and VSS bumps at (40, 40). A pad must lie inside the die and
# clear of the keep-out. Its sources are points on the three M9 straps of its rail that the
# 16 um pad covers, the middle one whole and the outer two by half their width.
set lines {}
lappend lines "# BUMPS: written by flow/vdi_top/bumps.tcl from the floorplan outline (make top-bumps)."
lappend lines {[power]}
foreach {net first} {VDD 20.0 VSS 40.0} {
  set points {}
  set bumps 0
  for {set x $first} {$x + $pad_half <= $top_outline(die_width)} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y + $pad_half <= $top_outline(die_height)} {set y [expr {$y + $bump_pitch}]} {
      if {[overlaps_keepout $x $y]} {
        continue
      }
      incr bumps
      foreach strap [list [expr {$x - $mesh_pitch}] $x [expr {$x + $mesh_pitch}]] {
        foreach step $point_steps {
          if {![near_keepout $strap [expr {$y + $step}]]} {
            lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
          }
        }
      }
    }
  }
  lappend lines "# $net: $bumps bumps"
  lappend lines "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 5} {
    lappend lines "  [join [lrange $points $index [expr {$index + 4}]] {, }],"
  }
  lappend lines "\]"
}
lappend lines "# END BUMPS"

# Replace the block between the markers, or append it.
set text ""
if {[file exists $toml_path]} {
  set text [read [open $toml_path]]
}
set start [string first "# BUMPS:" $text]
set finish [string first "# END BUMPS" $text]
set block [join $lines "\n"]
if {$start >= 0 && $finish > $start} {
  set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text [expr {$finish + 11}] end]"
} else {
  set text "[string trimright $text]\n\n$block\n"
}
set out [open $toml_path w]
puts -nonewline $out $text
close $out
