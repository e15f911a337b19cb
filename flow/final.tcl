# Fill, parasitics and the final database of frontage_ipf

source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build/5_eco_round.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fill
# Plain fillers of each Vt flavour: the legalizer fills a gap only with a
# filler whose implant matches the cells beside it, and stops with DPL-0050
# when a flavour has none. Decaps are left out, since the static drop that
# the grid is sized for gains nothing from them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v

# Timing on the extracted routes
# Without the read-back for each corner this report read 157 ps of setup
# and 69 ps of hold away from sign-off's.
read_extraction $build/6_final.spef

set timing $reports/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set summary [open $reports/final.rpt w]
foreach line [summary_lines] {
  puts $line
  puts $summary $line
}
close $summary
