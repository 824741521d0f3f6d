# PORTS
# Every port stands on the south edge east of local x 53 um. At the top the western slices stand
# over the keep-out up to about 52 um from their west edge, and ports there drew every wire into
# the two 10 um lanes beside it (14,826 global-route overflows in top_place_r6). The register
# files end 16 um above the south edge, so the ports may also pass under the eastern stack. At
# one M5 track apart, neighbouring pins' vias shorted (slice_route_r9), so they stand two apart.
# The scan input takes the west end and the scan output the east end, where the chain starts
# and ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west 53.0
set east [expr {double([[$block getDieArea] xMax]) / $dbu - 2.0}]

set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni {scan_in scan_out}} {
        lappend names [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $names -region bottom:[expr {$west + 2}]-[expr {$east - 2}]
set_io_pin_constraint -pin_names scan_in -region bottom:$west-[expr {$west + 2}]
set_io_pin_constraint -pin_names scan_out -region bottom:[expr {$east - 2}]-$east
