# Clock arrival by group at the slow corner: SRAMs, each kind of gated
# branch, free registers and port registers

# Gate of a clock pin, found by walking back through the tree's buffers and
# inverters, or "" for a register on an ungated branch
proc clock_pin_gate {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Kind of a gated branch, from its gate's name
proc gate_kind {gate} {
  foreach {pattern kind} {
    *gen_context*       contexts
    *gen_entry*         filter_entries
    *gen_region*        recorder_regions
    *ahb_registers*     register_file
  } {
    if {[string match $pattern $gate]} {
      return $kind
    }
  }
  return other_gates
}

# Late rising arrival of a clock pin at the slow corner, per clock
proc slow_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      dict set found $clock [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# Registers that meet a port through logic alone
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_rst_n ahb_hresetn scan_enable test_mode}} {
      lappend inputs $port
    }
  }
  set cells [concat \
    [all_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [all_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# One line per clock and group: pins, earliest, mean and latest arrival,
# and the spread between them
proc clock_group_lines {} {
  global sram_masters
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set ports [port_registers]
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kinds {}
    if {[lsearch -exact $sram_masters $master] >= 0} {
      lappend kinds srams
    } else {
      set clock_pin [[$block findInst $name] findITerm CLK]
      if {$clock_pin == "NULL"} {
        error "no CLK pin on register $name ($master)"
      }
      set gate [clock_pin_gate $clock_pin]
      if {$gate == ""} {
        lappend kinds free_registers
      } else {
        lappend kinds [gate_kind $gate]
      }
      if {[dict exists $ports $name]} {
        lappend kinds port_registers
      }
    }
    lappend kinds all
    dict for {clock arrival} [slow_arrivals $pin] {
      foreach kind $kinds {
        dict lappend groups [list $clock $kind] $arrival
      }
    }
  }

  if {[dict size $groups] == 0} {
    error "no clock arrivals at the slow corner"
  }
  set lines [list [format "%-8s %-16s %6s %8s %8s %8s %8s" clock group pins earliest mean latest spread]]
  foreach key [lsort $groups] {
    lassign $key clock kind
    set arrivals [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $arrivals] \
      $earliest $mean $latest [expr {$latest - $earliest}]]
  }
  return $lines
}
