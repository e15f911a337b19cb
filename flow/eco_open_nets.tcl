# Nets that the ECO rounds left without a wire, routed on their own

source flow/common.tcl

read_db $build/5_eco_last.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] != "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# A buffer that the second round's setup repair inserted got no route guide
# from the incremental global route, and the router, which routes only nets
# with guides, left its output net open without a violation. A global route
# on the routed database routes only the nets without a wire (36 gcells of
# demand for this one net, in 8 s), and the router then routes them beside
# the existing wires.
file delete -force $reports/eco_open_nets_drc.rpt
set open [open_nets $block]
set names {}
foreach net $open {
  lappend names [$net getName]
}
puts "Nets without a wire: [llength $open] ($names)"

if {[llength $open] > 0} {
  global_route
  foreach net $open {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has no route guide after the global route"
    }
  }
  detailed_route -output_drc $reports/eco_open_nets_drc.rpt -droute_end_iter 64 -verbose 1
}

set violations 0
if {[file exists $reports/eco_open_nets_drc.rpt]} {
  set channel [open $reports/eco_open_nets_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set still_open [llength [open_nets $block]]
set antenna_nets [check_antennas -report_file $reports/eco_open_nets_antennas.rpt]

set summary [open $reports/eco_open_nets.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Nets without a wire before: [llength $open] ($names)"
  puts $channel "Nets without a wire after: $still_open"
  puts $channel "Routing violations: $violations"
  puts $channel "Nets with antenna violations: $antenna_nets"
}
close $summary
if {$still_open > 0 || $violations > 0} {
  error "open nets or routing violations remain"
}
write_db $build/5_eco_round.odb
