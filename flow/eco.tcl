# Threshold-swap ECO on the routed database of frontage_ipf

source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build/5_route.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
separate_instance_names

# Timing on the extracted routes
# The extraction drops the router's patches from this session's database,
# so the swaps are written to a list and made on the routed database in a
# session of their own (flow/eco_apply.tcl).
read_extraction $build/5_eco.spef
set before [summary_lines]

# Only threshold swaps
# The L, R and SL flavours of a cell differ only in their implants, so a
# swap keeps every wire and the extraction stays valid. Inserted buffers
# would need the router again: after 135 nets changed on this database, its
# first iteration counted 2.2 million violations over the whole block at 40%
# and needed more memory than the machine has, so the ECO inserts nothing.
set swaps {}

proc swap_cell {name target} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  lappend ::swaps [list $name $target]
}

proc standard_cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
      incr cells
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  return [list $cells $slvt]
}

# Cells of the clock trees keep their flavour, since a path's pins include
# its launching clock's branch and a swap there would move the arrivals.
# They are known by the names that the tree stage gives them.
set clock_names {^(clkbuf|clkload|clock_delay|sram_clock_buffer|delaybuf|core_clk|ahb_hclk)}

# Setup
# Every combinational cell on a path at SS with less than 5 ps of slack goes
# to SLVT, worst path first, while SLVT stays within 24% of the standard
# cells (the limit is 25%). Each round times the block again, since paths
# that met before can then lead. Five paths an endpoint are taken a round:
# with one, each round only uncovered the next path into the same
# endpoints, and the fifth round still swapped 83 cells (run of da12204).
# OpenROAD's own vt_swap sequence changed one cell a step, about 16 a
# minute on this design, and had not ended after 32 minutes.
proc swap_setup_paths {max_share} {
  lassign [standard_cell_counts] cells slvt
  set budget [expr {int($max_share * $cells) - $slvt}]

  set targets {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 5 -slack_max 5 -sort_by_slack] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {[dict exists $targets $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell] || [regexp $::clock_names $name]} {
        continue
      }
      dict set targets $name ${stem}SL
    }
  }

  set swapped 0
  dict for {name target} $targets {
    if {$swapped >= $budget} {
      break
    }
    swap_cell $name $target
    incr swapped
  }
  return $swapped
}

hold_test_pins
for {set round 0} {$round < 8} {incr round} {
  set count [swap_setup_paths 0.24]
  puts "Setup swaps, round $round: $count cells"
  if {$count == 0} {
    break
  }
}

# Hold is not swapped here. A hold pass that swapped LVT and SLVT cells to
# RVT on missing paths, with the test pins free, stopped the timer with an
# assertion (TableBlock index) after the setup swaps, so hold misses are
# left to the reports.

# Reports on the same extraction
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set summary [open $reports/eco.rpt w]
foreach {heading lines} [list "Before the ECO" $before "After the ECO" [concat [summary_lines] \
    [list "Cells swapped: [llength $swaps]"]]] {
  foreach channel [list stdout $summary] {
    puts $channel $heading
    foreach line $lines {
      puts $channel "  $line"
    }
  }
}
close $summary

set channel [open $build/5_eco_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
exec openroad -exit -no_splash -threads 1 flow/eco_apply.tcl >@ stdout 2>@ stderr
