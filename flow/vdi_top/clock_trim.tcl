# CLOCK TRIM AT THE FAST CORNER
# The tree's groups are aligned at the slow corner (clock_balance.tcl). A zone that its own
# registers leave far ahead of the target gets a long chain of delay buffers, and such a chain
# speeds up more at the fast corner than the rest of the tree, whose delay is more wire. In r29
# the front end's south gap held only two spare sets, hung on a chain of 14 delay buffers: at
# FF their four flops arrived 13 ps ahead of every other flop, and the flops' spread read
# 53.7 ps against the top's 47 ps (make clock-tree), while at SS they stood 1 ps inside it.
#
# This step reads the finished database at the fast corner alone (one corner a session), and
# while the earliest flop arrives more than TRIM_BAR_PS - TRIM_MARGIN_PS before the latest, it
# swaps the next LVT delay buffer of that flop's chain (clock_delay_*) to its RVT twin, which
# has the same footprint and pins, so that no cell moves and no wire changes. One swap adds
# about 2.4 ps at FF and 7.5 ps at SS (measured on r29's south gap), so the slow corner, where
# such a zone stands early as well, takes the swaps with room to spare; make clock-tree judges
# both corners afterwards.
set required {TRIM_DB TRIM_SPEF TRIM_SDC TRIM_LIBS TRIM_OUT TRIM_BAR_PS TRIM_MARGIN_PS TRIM_MAX_SWAPS}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK-TRIM FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(TRIM_LIBS) [list $::env(TRIM_DB) $::env(TRIM_SPEF) $::env(TRIM_SDC)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "CLOCK-TRIM FAIL: missing input $file"
    exit 1
  }
}

suppress_message STA 1212
foreach library $::env(TRIM_LIBS) {
  read_liberty $library
}
read_db $::env(TRIM_DB)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) FF
set ::clock_tree_built 1
source $::env(TRIM_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TRIM_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set window [expr {$::env(TRIM_BAR_PS) - $::env(TRIM_MARGIN_PS)}]

# Late arrival of the rising edge at every flop clocked by clk, with the SDC's derates, as
# make clock-tree reads it. Partitions and macros are no flops here.
set clk [get_clocks clk]
set edge [expr {[$clk time rise] * 1e12}]
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {"clk" ni [lmap item [get_property $pin clocks] {sta::get_name $item}]} {
    continue
  }
  lappend flop_pins $pin
}
if {[llength $flop_pins] == 0} {
  puts "CLOCK-TRIM FAIL: no flop on clk"
  exit 1
}
proc arrivals {} {
  set values {}
  foreach pin $::flop_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "CLOCK-TRIM FAIL: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend values [list [expr {$arrival - $::edge}] $pin]
  }
  return [lsort -real -index 0 $values]
}

# The LVT delay buffers on the clock path of a flop, nearest the flop first.
proc chain_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clock_delay_* [$inst getName]] && [string match *_ASAP7_75t_L $master]} {
      lappend cells $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

set swaps 0
set swapped {}
while {1} {
  set sorted [arrivals]
  lassign [lindex $sorted 0] earliest pin
  set latest [lindex $sorted end 0]
  if {$latest - $earliest <= $window} {
    break
  }
  if {$swaps >= $::env(TRIM_MAX_SWAPS)} {
    puts "CLOCK-TRIM FAIL: $swaps swaps made, spread still [format %.1f [expr {$latest - $earliest}]] ps at [get_full_name $pin]"
    exit 1
  }
  set chain [chain_of $pin]
  if {[llength $chain] == 0} {
    puts "CLOCK-TRIM FAIL: [get_full_name $pin] arrives [format %.1f [expr {$latest - $earliest}]] ps before the latest flop and has no LVT delay buffer left"
    exit 1
  }
  set inst [lindex $chain 0]
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
  if {$twin eq "NULL"} {
    puts "CLOCK-TRIM FAIL: no RVT twin of [[$inst getMaster] getName]"
    exit 1
  }
  $inst swapMaster $twin
  lappend swapped [$inst getName]
  incr swaps
}
utl::info FLW 985 [format "Clock trim at FF: %d delay buffers swapped to RVT%s; flops from %.1f to %.1f ps (spread %.1f, window %.1f)." \
  $swaps [expr {$swaps ? " ([join $swapped {, }])" : ""}] $earliest $latest [expr {$latest - $earliest}] $window]
write_db $::env(TRIM_OUT)
