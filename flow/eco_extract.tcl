# Extraction of the routing ECO's database, for the next ECO round

source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build/5_eco.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The database is not written here, so a renamed instance would leave the
# extraction with names that the database does not have.
if {[separate_instance_names] > 0} {
  error "instances share their names with nets; the extraction would not match the database"
}
read_extraction $build/5_eco.spef

set summary [open $reports/eco_extract.rpt w]
foreach line [summary_lines] {
  puts $line
  puts $summary $line
}
close $summary
