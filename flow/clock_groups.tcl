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

# Registers that meet a port through logic alone, found by walking the
# netlist from the data ports forward and from the outputs back
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(core_clk|ahb_hclk|core_rst_n|ahb_hresetn|scan_enable|test_mode)$} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[$bterm getIoType] == "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen f[$inst getName]]} {
        continue
      }
      dict set seen f[$inst getName] 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen b[$inst getName]]} {
      continue
    }
    dict set seen b[$inst getName] 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
  return $found
}

# One line per clock and group: pins, earliest, mean and latest arrival,
# and the spread between them
proc clock_group_lines {} {
  global sram_masters
  sta::worst_slack_cmd max
  set ports [port_registers]
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    }
    set kinds {}
    if {[lsearch -exact $sram_masters $master] >= 0} {
      lappend kinds srams
    } else {
      set clock_pin [$inst findITerm CLK]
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
  foreach key [lsort [dict keys $groups]] {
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
