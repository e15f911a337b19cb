# Static drop of one rail from the SRAMs alone, on the grid and sources of the sign-off run

# The drop is linear in the currents, so the drop with every SRAM at exactly
# its stated power is the sign-off run's drop scaled, less this one, in which
# each SRAM draws the scaled sign-off power less its stated power
# (scripts/ir_maps.py). For the subtraction to hold, this run takes the
# supply, layer resistances and feed points from the sign-off run's own IR
# script and solves the same database.
set signoff $::env(IR_SIGNOFF)
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

namespace eval ::so {}
set stream [open $signoff/ir/$net_name.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set ::so::(volts|ohms|sources) } $line]} {
    eval $line
  }
}
close $stream
foreach name {volts ohms sources} {
  if {![info exists ::so::$name]} {
    error "$signoff/ir/$net_name.tcl sets no $name"
  }
}

# SRAM power, one instance a line: instance, watts
set powers [dict create]
set stream [open $out/sram_power.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] instance watts
  dict set powers $instance $watts
}
close $stream

read_db $signoff/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] == "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts
  }
  if {[$other getSigType] == "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
# The database escapes the brackets in instance names.
set placed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
    lappend placed $name
  }
}
if {[llength $placed] != [dict size $powers]} {
  error "of [dict size $powers] SRAMs, only [llength $placed] are in $signoff/layout/final.odb"
}
puts "SRAM power set on [llength $placed] instances"

# Feed points
# As in the sign-off run, the block pins become plain wires and the feed
# points become the net's only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port == ""} {
  set port [odb::dbBTerm_create $net sram_source]
}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
