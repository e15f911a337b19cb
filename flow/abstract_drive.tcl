# Slew that the port budgets' driving cell gives each input of frontage_ipf, at one corner

source flow/common.tcl

set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set final $::env(HANDOFF_FROM)
set work $::env(HANDOFF_WORK)
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
# The FF views' non-unate XOR arcs are dropped with a warning each (flow/corners.tcl).
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
  }
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $final.odb
read_spef $final.spef
read_constraints $sdc_file

# The slew at each input with its driving cell on the routed net, written as
# input transitions for the model's session.
set drive [open $work/frontage_ipf_${corner}_drive.tcl w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $port slew_${side}_${edge}]
      puts $drive [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
}
close $drive
