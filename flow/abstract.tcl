# Liberty timing model of frontage_ipf at one corner

source flow/common.tcl

# One corner a session, since with both loaded the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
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

# Constraints for the model
# The model counts the driving cells of the block's SDC into every arc, so
# they are left out of the copy that the model reads, and each input gets
# the slew that its driving cell gave it instead (flow/abstract_drive.tcl).
# The port delays are set aside by the model writer, so the clocks are read
# ideal, without the reference pins of the port budgets, and propagated
# afterwards.
set model_sdc $work/frontage_ipf_model.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
set drivers {}
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* [string trim $line]]} {
    lappend drivers $line
  } else {
    puts $target $line
  }
}
close $source
close $target
read_constraints $model_sdc
source $work/frontage_ipf_${corner}_drive.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name frontage_ipf_$corner $work/frontage_ipf_${corner}_nominal.lib

# Port timing at the budgets' boundary
# The model writer sets the SDC's derates aside, so its arcs are nominal.
# Every arc is measured again here with the derates, the SDC's driving cells
# and loads, and without uncertainty, and scripts/abstract_arcs.py sets the
# model's arcs to that timing. The timer keeps the reduced parasitics that
# the writer found without the output loads, so the SPEF is read again.
read_spef $final.spef
foreach line $drivers {
  eval $line
}
set_clock_uncertainty 0 [all_clocks]
source scripts/port_timing.tcl
write_port_timing $work/frontage_ipf_${corner}_ports.tsv
