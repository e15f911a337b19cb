# expect: wires
# The wire of one routed signal net of three or more pins is removed.

read_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/flow/6_final.odb"}]

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL" && [llength [$net getITerms]] >= 3} {
    odb::dbWire_destroy [$net getWire]
    puts "wire of [$net getName] removed"
    break
  }
}

write_db build/final_check/open_net.odb
