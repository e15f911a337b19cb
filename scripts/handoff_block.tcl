# Delivered netlist, SPEF and SDC of frontage_ipf read back in OpenSTA at one corner and mode

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF)
set work $::env(HANDOFF_CHECK)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set process [dict get {slow SS fast FF} $corner]
source scripts/verdict.tcl

# The FF view of the RVT XOR, XNOR and HA cells has a non-unate arc that the
# SS view lacks, and the timer drops it with a warning per arc.
suppress_msg 1111 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Netlist
read_verilog $views/frontage_ipf.v
verdict [link_design frontage_ipf] netlist "$views/frontage_ipf.v links against the kit's $process Liberty"

# Parasitics
# A driver without parasitics passes only when its pin drives no load, as the
# tree's dummy loads and unused outputs do.
read_spef $views/frontage_ipf_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin != ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[string match "*partially*" $line]} {
    break
  }
}
verdict [expr {$unannotated >= 0 && $partial == 0 && [llength $loaded] == 0}] parasitics \
  "$views/frontage_ipf_$corner.spef: $unannotated drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}], $partial partly annotated"

# Constraints
# An object that matches nothing only warns in OpenSTA, so the warnings are
# counted as failures.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $views/frontage_ipf_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched [regexp -all -line -inline {^.*(not found|no valid objects|matched no).*$} $sdc_log]
verdict [expr {[llength $unmatched] == 0}] sdc "$views/frontage_ipf_$mode.sdc: [llength $unmatched] objects match nothing"
# With scan_enable held at 1, OpenSTA passes no edge through a clock gate
# whose test enable is held high, so in shift mode the gated registers are
# left untimed. check_setup is judged in functional mode only.
if {$mode == "func"} {
  verdict [check_setup -verbose] constrained "check_setup on the $mode constraints"
} else {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set unconstrained [sta::redirect_string_end]
  set count 0
  regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
  puts "note: $count endpoints unconstrained in $mode mode, behind clock gates held open for test"
}

# SRAMs on port paths
# The SRAMs have only their typical view, so a port path through one would
# rest on it.
if {$mode == "func"} {
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
  set inward [find_timing_paths -from [all_inputs] -through $sram_pins -path_delay min_max]
  set outward [find_timing_paths -through $sram_pins -to [all_outputs] -path_delay min_max]
  puts "note: [expr {[llength $inward] + [llength $outward]}] port paths pass through an SRAM"
}

# Port timing
source scripts/port_timing.tcl
write_port_timing $work/block_${mode}_$corner.tsv
# Clock arrival at the registers, midway between early and late, from the
# edge at the clock port's driver
set arrivals [open $work/block_${mode}_${corner}_clocks.tsv w]
puts $arrivals "clock\tregisters\tmean_arrival_ps\tearliest_ps\tlatest_ps"
foreach clock {core_clk ahb_hclk} {
  set times {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    dict for {name seconds} $corners {
      lappend times [sta::time_sta_ui $seconds]
    }
  }
  puts $arrivals [format "%s\t%d\t%.2f\t%.2f\t%.2f" $clock [llength $times] [mean_clock_arrival $clock] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $arrivals
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 1 > $work/block_${mode}_$corner.rpt

if {$failures > 0} {
  exit 1
}
