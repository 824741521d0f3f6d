# SETTINGS
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_MAX)] ? $::env(FLAT_UNANNOTATED_MAX) : 0}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set failures 0
file mkdir $out

proc fail {text} {
  puts "FAIL $::mode $::corner: $text"
  incr ::failures
}

# Ends the session at once, for a fault that leaves nothing to time.
proc stop {text} {
  fail $text
  puts "FLAT FAIL $::mode $::corner"
  exit 1
}

# The text that a report command prints, for parsing.
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "[lindex $args 0] stopped: $message"
  }
  return $text
}

proc number {text pattern what} {
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    stop "no $what in: [string trim $text]"
  }
  return $value
}

# INPUTS
# Every file is checked before any is read, so that one missing view names itself instead of
# showing up later as unlinked cells or unannotated nets.
set libraries $::env(FLAT_LIBS_$corner)
set netlists $::env(FLAT_NETLISTS)
set sdc $::env(FLAT_SDC)
set parasitics {}
foreach item $::env(FLAT_PARASITICS) {
  if {![regexp {^([^=]*)=(.+)$} $item -> instance file]} {
    stop "parasitics entry $item is not INSTANCE=FILE"
  }
  lappend parasitics $instance $file
}
set missing {}
foreach file [concat $libraries $netlists [list $sdc] [dict values $parasitics]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $libraries] == 0 || [llength $netlists] == 0 || [dict size $parasitics] == 0} {
  stop "a list of libraries, netlists or parasitics is empty"
}
if {[llength $missing]} {
  stop "missing or empty: [join $missing {, }]"
}

# DESIGN
set start [clock seconds]
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  stop "$top does not link"
}
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
    lappend black_boxes [get_full_name $instance]
  }
}
if {[llength $black_boxes]} {
  stop "[llength $black_boxes] instances have neither a library cell nor a netlist ([lindex $black_boxes 0])"
}

# PARASITICS
# Each level's extraction is read onto its own instances. "." stands for the top's own nets.
proc read_parasitics {} {
  dict for {instance file} $::parasitics {
    if {$instance eq "."} {
      read_spef $file
    } else {
      if {[get_cells -quiet $instance] eq ""} {
        stop "parasitics for $instance, which the netlist does not hold"
      }
      read_spef -path $instance $file
    }
  }
}
read_parasitics

# CONSTRAINTS
# The mode's SDC asks for the mean clock arrival, so the clocks must be propagated when it is
# read. The extraction is read again afterwards because a load set after it reaches the
# timer's reduced nets only then.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
puts [format "FLAT %s %s: read and constrained in %d s" $mode $corner [expr {[clock seconds] - $start}]]

# ANNOTATION
# A driver whose output is left open, such as the tree builder's dummy loads (clkload*), has no
# net to annotate and is listed apart.
set text [captured report_parasitic_annotation -report_unannotated]
number $text {^Found (\d+) unannotated drivers} "count of unannotated drivers"
number $text {^Found (\d+) partially unannotated drivers} "count of partially annotated drivers"
set unannotated {}
set open_outputs {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    stop "report_parasitic_annotation printed a line that this script does not parse: $line"
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
    lappend open_outputs $name
  } else {
    lappend unannotated [list $section $name]
  }
}
set report [open $out/annotation.rpt w]
puts $report $text
puts $report "Drivers of loaded nets without full parasitics:"
foreach item $unannotated {
  puts $report [join $item { }]
}
close $report
puts "FLAT $mode $corner: drivers without full parasitics [llength $unannotated], open outputs [llength $open_outputs]"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] drivers of loaded nets without full parasitics (at most $unannotated_limit), such as [lindex $unannotated 0 1], see $out/annotation.rpt"
}

# UNCONSTRAINED ENDPOINTS
# Every line that check_setup prints must be understood, so that a new kind of warning is never
# taken for a clean report. check_setup also lists an endpoint that only a set_max_delay from an
# unclocked port bounds, such as a reset synchronizer's first stage. One with a finite setup
# slack is counted as bounded, and every other one fails.
set text [captured check_setup -verbose -unconstrained_endpoints -no_clock]
set unconstrained {}
set bounded {}
set unclocked 0
set heading ""
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.} $line]} {
    set heading unconstrained
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.} $line -> count]} {
    set unclocked $count
    set heading unclocked
  } elseif {$heading eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    }
    set slack [get_property $endpoint slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend bounded "$name $slack"
    } else {
      lappend unconstrained $name
    }
  } elseif {$heading eq "unclocked" && [regexp {^\s+\S+$} $line]} {
    continue
  } else {
    stop "check_setup printed a line that this script does not parse: $line"
  }
}
set report [open $out/check_setup.rpt w]
puts $report $text
puts $report "Bounded only by a path delay exception (endpoint, setup slack):"
puts $report [join $bounded \n]
close $report
puts "FLAT $mode $corner: unconstrained endpoints [llength $unconstrained], bounded only by a path delay [llength $bounded], unclocked register pins $unclocked"
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0], see $out/check_setup.rpt"
}
if {$unclocked > 0} {
  fail "$unclocked register clock pins without a clock, see $out/check_setup.rpt"
}

# SLACK
set endpoints [sta::endpoint_count]
foreach {check side} {setup max hold min} {
  set wns [number [captured report_worst_slack -$side -digits 3] {^worst slack(?: \S+)? (-?[0-9.]+)} "$check worst slack"]
  set tns [number [captured report_tns -$side -digits 3] {^tns(?: \S+)? (-?[0-9.]+)} "$check total negative slack"]
  set failing [sta::endpoint_violation_count $side]
  sta::redirect_file_begin $out/$check.rpt
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
  sta::redirect_file_end
  puts [format "FLAT %s %s %s: wns %.3f ps, tns %.3f ps, %d of %d endpoints failing" \
    $mode $corner $check $wns $tns $failing $endpoints]
  if {$wns < 0 || $failing > 0} {
    fail [format "%s wns %.3f ps on %d endpoints, see %s" $check $wns $failing $out/$check.rpt]
  }
  set summary($check) [list $wns $tns $failing]
}

# SLEW AND CAPACITANCE
# The partitions' timing views carry no limits on their pins, so a top net between two
# partitions is checked against the kit's limits only here, where the cells at both ends are
# the kit's own: the slew at every pin and the load on every driver. Top run r18 read 1,136 ps
# at a slice's input, against the kit's 320 ps, on nets that its own timing had passed.
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
foreach {what value} [list "slew violation count" $slew_count "capacitance violation count" $cap_count] {
  if {![string is integer -strict $value]} {
    stop "no $what: $value"
  }
}
sta::redirect_file_begin $out/limits.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
puts [format "FLAT %s %s limits: %d slew and %d capacitance violations (worst slew slack %s ps)" \
  $mode $corner $slew_count $cap_count [format %.1f [sta::max_slew_check_slack]]]
if {$slew_count > 0 || $cap_count > 0} {
  fail "$slew_count slew and $cap_count capacitance violations, see $out/limits.rpt"
}
set slew_slack [sta::max_slew_check_slack]

# SUMMARY
set file [open $out/summary.tsv w]
puts $file [join {mode corner check wns_ps tns_ps failing endpoints} \t]
foreach check {setup hold} {
  puts $file [join [concat $mode $corner $check $summary($check) $endpoints] \t]
}
# The limit rows give the worst slew slack (ps) and the count of pins over the slew limit, and
# the count of drivers over their capacitance limit.
puts $file [join [list $mode $corner max_slew [format %.3f $slew_slack] - $slew_count -] \t]
puts $file [join [list $mode $corner max_capacitance - - $cap_count -] \t]
close $file
puts [format "FLAT %s %s: timed in %d s" $mode $corner [expr {[clock seconds] - $start}]]
if {$failures} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
