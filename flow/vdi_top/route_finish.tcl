# REPAIR ON THE FINAL GLOBAL ROUTE
# The stock step repairs on the global route and then routes the changed nets again, and a net
# routed again last is never judged. In a trial of the band repeaters (partitions' views of r15
# and r11) 56 nets came out of global routing round a slice by the die's edge, 270 to 316 um
# for a path of 60 to 90 um (their guides already ran so), with up to 956 ps of slew, and
# neither this repair nor the closing one saw them. Here slew and capacitance are read on the
# final global route, with the kit's limit on the partitions' pins too (the SDC), and repaired,
# and the changed nets are routed again, until no violation is left or a round adds no buffer.
# On that trial's tree the rounds read 42, 24 and 1 slew violations.
proc repair_rounds {title rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    utl::info FLW 988 "$title, round $round: $slew slew and $capacitance capacitance violations."
    if {$slew == 0 && $capacitance == 0} {
      return
    }
    set before [llength [[ord::get_db_block] getInsts]]
    repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    if {[llength [[ord::get_db_block] getInsts]] == $before} {
      utl::info FLW 987 "$title, round $round added no buffer; the repair stops."
      return
    }
  }
}
repair_rounds "Final global route" 5
# The buffers move setup and hold a little, so timing is repaired once more on the same terms,
# and the nets that this changes are judged again.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_rounds "After the timing repair" 2
estimate_parasitics -global_routing
utl::info FLW 986 [format "After the final repair: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations." \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_guides $::env(RESULTS_DIR)/route.guide
