# Slow and fast corners, test pins and summary figures for the stages from
# the clock tree on

# Development runs
# FLOW_BUILD_COPY names a copy of the build folder to read and write instead.
if {[info exists ::env(FLOW_BUILD_COPY)]} {
  set build $::env(FLOW_BUILD_COPY)
  set reports $build/reports
  file mkdir $reports
}

# The FF view of the RVT XOR, XNOR and HA cells has a non-unate arc that the
# SS view lacks, and the timer drops it with a warning per arc.
suppress_message STA 1111

proc read_corner_libraries {} {
  global platform sram_masters

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }

  # slow: SS, 0.63 V, 100 C; typical: TT, 0.7 V, 25 C; fast: FF, 0.77 V, 0 C
  # The FF view of SIMPLE_RVT ships twice with the same cells, so we read
  # the older file only. The SRAMs have only their typical view, which
  # both corners read.
  source $platform/liberty_suppressions.tcl
  define_corners slow typical fast
  foreach {corner process} {slow SS typical TT fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
        read_liberty -corner $corner $lib
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

# Test pins
# scan_enable and test_mode are free for the electrical and the hold repair.
# With both free, the timer sees the shift paths next to the functional
# ones, hold does not depend on the period, and the clock gates keep passing
# the clock, which they would not with scan_enable held high.
proc free_test_pins {} {
  foreach port {scan_enable test_mode} {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_test_pins {} {
  foreach port {scan_enable test_mode} {
    set_case_analysis 0 [get_ports $port]
  }
}

proc report_clocks {file} {
  file delete $file
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
    report_clock_latency -scenes $corner -digits 1 >> $file
  }
}

# Late arrival of the rising clock at every register and SRAM clock pin, as
# {{clock corner kind} {arrivals}}, kind being registers or srams
proc clock_arrivals {} {
  global sram_masters
  # The paths are there only once the timing is up to date.
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set kind registers
    if {[lsearch -exact $sram_masters [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      set kind srams
    }
    # A path's tag names its corner and clock, as in
    # "1296 slow ^max core_clk ^ (clock prop) ...".
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend found [list $clock $corner $kind] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

# Cells, slack, clock arrival and clock-pin slew at both corners, as lines
proc summary_lines {} {
  global dbu
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set tree_buffers 0
  set dummy_loads 0
  set hold_buffers 0
  set other_buffers 0
  set tap_area 0.0
  set macro_area 0.0
  set threshold_counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] == "CORE_WELLTAP" || [$master isFiller]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr threshold_counts $flavor
    }
    # The tree's dummy loads are buffers and inverters whose output is open.
    set output [$inst findITerm Y]
    if {$output == "NULL"} {
      continue
    }
    if {[$output getNet] == "NULL"} {
      incr dummy_loads
    } elseif {![regexp {^BUF} [$master getName]]} {
      continue
    } elseif {[[$output getNet] getSigType] == "CLOCK"} {
      incr tree_buffers
    } elseif {[string match hold* [$inst getName]]} {
      incr hold_buffers
    } else {
      incr other_buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set lines {}
  lappend lines [format "Standard cells (buffers included): %d, %.1f um2" $cells $cell_area]
  lappend lines [format "  clock tree buffers: %d" $tree_buffers]
  lappend lines [format "  dummy loads of the tree: %d" $dummy_loads]
  lappend lines [format "  hold buffers: %d" $hold_buffers]
  lappend lines [format "  other buffers: %d" $other_buffers]
  lappend lines [format "Utilization (cells, taps and macros over the core): %.1f%%" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  lappend lines [format "Vt mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $threshold_counts L] \
    [dict get $threshold_counts R] [dict get $threshold_counts SL] \
    [expr {100.0 * [dict get $threshold_counts SL] / $cells}]]

  # Hold is judged with the test pins free, so that shift paths count.
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    set setup_slack [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    free_test_pins
    set hold_slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    hold_test_pins
    lappend lines [format "%-4s setup WNS %7.1f ps, TNS %8.1f ps; hold WNS %7.1f ps, TNS %8.1f ps" \
      $corner $setup_slack $setup_tns $hold_slack $hold_tns]
  }

  dict for {key arrivals} [clock_arrivals] {
    lassign $key clock corner kind
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-8s %-4s %-9s %5d clock pins, arrival %5.1f to %5.1f ps, mean %5.1f, spread %5.1f" \
      $clock $corner $kind [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
  }

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin ""
    foreach pin [sta::all_registers -clock_pins] {
      set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 1]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [sta::get_full_name $pin]
      }
    }
    lappend lines [format "%-4s clock-pin slew at most %.1f ps (%s)" $corner $worst $worst_pin]
  }
  return $lines
}

# Threshold swaps
# The L, R and SL flavours of a cell differ only in their implants, so a
# swap keeps every footprint and wire. Each swap is listed in ::swaps.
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

# Setup by threshold swaps
# Every combinational cell on a path at SS with less than 5 ps of slack goes
# to SLVT, worst path first, while SLVT stays within the given share of the
# standard cells (the limit is 25%). Each round times the block again, since paths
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
