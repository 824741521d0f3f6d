source flow/vdi_top/spine.tcl

# FENCE
# The west strip's fence only steers global placement (place_sides.tcl). Kept, it would push
# every buffer that the repairs and the tree builder add there out of the strip. odb cannot
# delete a power domain (its destroy does nothing), and a destroyed group left the domain
# pointing at a freed object, so the domain is handed an empty group without a region first.
# A later global placement would stop on that domain; the flow runs none.
set lifted 0
foreach domain [$::block getPowerDomains] {
  if {[$domain getName] ne "west_strip"} {
    continue
  }
  set group [$domain getGroup]
  set region [$group getRegion]
  $domain setGroup [odb::dbGroup_create $::block west_strip_lifted]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr lifted
}
if {$lifted != 1} {
  utl::error FLW 978 "found $lifted west strip fences, expected the one of place_sides.tcl"
}

# HIGH-FANOUT NETS
# The scan enable is held at 0 in func mode, so the stock repair never sees it. The resets and
# the scan enable get a tree on each side, whose tops the spine chains reach.
foreach {name prefix} {scan_en scan_enable_tree core_rst_n core_reset_tree port_rst_clk_n port_reset_clk_tree port_rst_reg_n port_reset_reg_tree} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "no net $name to build a tree on"
  }
  set ::prefix $prefix
  set before $::inserted
  set loads [llength [$net getITerms]]
  set crossed [build_tree $net 1]
  utl::info FLW 973 "$name: [expr {$::inserted - $before}] tree buffers for $loads pins, $crossed chains across the front end."
}

# NETS ACROSS THE FRONT END
chain_crossing_nets {scan_en core_rst_n port_rst_clk_n port_rst_reg_n}

# NETS AT THE PARTITIONS
# Every other net that ends at a partition's pin and runs over 80 um gets repeaters. In r18 the
# slew at a partition's input passed 320 ps on most nets beyond 160 um (routed, on the views).
chain_long_nets 80.0
