# Delivered LEF and Liberty of frontage_ipf read back in a one-instance top at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF)
set work $::env(HANDOFF_CHECK)
set corner $::env(CHECK_CORNER)
set lef $::env(CHECK_LEF)
set late $::env(CHECK_LIB)
set early $::env(CHECK_EARLY_LIB)
set process [dict get {slow SS fast FF} $corner]
source scripts/verdict.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef

# The late view times setup and the early view hold.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_2*.lib*]] 0]
read_liberty -max $late
read_liberty -min $early

read_verilog $work/top.v
link_design frontage_ipf_top

# Placement on the bump map
# Bumps sit every 50 um from the top's origin, VSS where i + j is even. The
# block goes on the VSS bump at (100, 100), and every bump over it must land
# its 16 um pad (cut to the block) across the whole width of at least one M9
# strap of its own net.
set bump_pitch 50.0
set pad 16.0
set origin {100.0 100.0}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster frontage_ipf]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
initialize_floorplan -die_area "0 0 [expr {[lindex $origin 0] + $width + 100}] [expr {[lindex $origin 1] + $height + 100}]" \
  -core_area "0 0 [expr {[lindex $origin 0] + $width + 100}] [expr {[lindex $origin 1] + $height + 100}]" \
  -site asap7sc7p5t
set instance [$block findInst u_frontage_ipf]
$instance setOrient R0
$instance setOrigin [expr {round([lindex $origin 0] * $dbu)}] [expr {round([lindex $origin 1] * $dbu)}]
$instance setPlacementStatus FIRM

lassign $origin x0 y0
set i0 [expr {round($x0 / $bump_pitch)}]
set j0 [expr {round($y0 / $bump_pitch)}]
verdict [expr {($i0 + $j0) % 2 == 0}] origin "block origin ($x0, $y0) um on bump ($i0, $j0)"

set straps {}
foreach net {VDD VSS} {
  set count 0
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "M9"} {
        dict lappend straps $net [list [expr {$x0 + double([$box xMin]) / $dbu}] [expr {$x0 + double([$box xMax]) / $dbu}] \
          [expr {$y0 + double([$box yMin]) / $dbu}] [expr {$y0 + double([$box yMax]) / $dbu}]]
        incr count
      }
    }
  }
  verdict [expr {$count > 0}] "$net straps" "$count M9 shapes in the LEF's $net pin"
}

set bumps 0
set missed {}
for {set i $i0} {$i * $bump_pitch <= $x0 + $width} {incr i} {
  for {set j $j0} {$j * $bump_pitch <= $y0 + $height} {incr j} {
    set x [expr {$i * $bump_pitch}]
    set y [expr {$j * $bump_pitch}]
    set net [expr {($i + $j) % 2 == 0 ? "VSS" : "VDD"}]
    set left [expr {max($x - $pad / 2, $x0)}]
    set right [expr {min($x + $pad / 2, $x0 + $width)}]
    set bottom [expr {max($y - $pad / 2, $y0)}]
    set top [expr {min($y + $pad / 2, $y0 + $height)}]
    set landed 0
    foreach strap [dict get $straps $net] {
      lassign $strap strap_left strap_right strap_bottom strap_top
      if {$strap_left >= $left - 1e-6 && $strap_right <= $right + 1e-6 &&
          $strap_bottom <= $bottom + 1e-6 && $strap_top >= $top - 1e-6} {
        incr landed
      }
    }
    incr bumps
    if {$landed == 0} {
      lappend missed "$net bump ($i, $j)"
    }
  }
}
verdict [expr {[llength $missed] == 0}] bumps \
  "$bumps bumps over the block, [llength $missed] without a strap of their net under the pad[expr {[llength $missed] ? ": [lrange $missed 0 4]" : ""}]"

# Timing
sta::redirect_string_begin
read_sdc $work/top_$corner.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched [regexp -all -line -inline {^.*(not found|no valid objects|matched no).*$} $sdc_log]
verdict [expr {[llength $unmatched] == 0}] sdc "top_$corner.sdc: [llength $unmatched] objects match nothing"

source scripts/port_timing.tcl
write_port_timing $work/top_$corner.tsv
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 1 > $work/top_$corner.rpt

if {$failures > 0} {
  exit 1
}
