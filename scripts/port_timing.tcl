# Port timing of the top-level ports, written as a table

# For an input, the latest arrival that meets setup and the earliest that
# meets hold (the required times at the port); for an output, the latest and
# earliest arrival. Times are in ps from the clock edge at the clock source,
# so they hold whatever input and output delays the session sets.
proc write_port_timing {file} {
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set table [open $file w]
  puts $table "port\tdirection\tfigure\tedge\tclock\tperiod\tps"
  foreach port [lsort -command port_order [get_ports *]] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set direction [get_property $port direction]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    # Supply ports of a database have no vertex, and an unread input no edge.
    if {$vertex == ""} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    set connected [$edges has_next]
    $edges finish
    if {$direction == "input" && !$connected} {
      continue
    }
    foreach side {max min} {
      if {$direction == "input"} {
        set figure [expr {$side == "max" ? "setup" : "hold"}]
      } else {
        set figure [expr {$side == "max" ? "latest" : "earliest"}]
      }
      foreach edge {rise fall} {
        if {[get_property $port slack_${side}_${edge}] == "INF"} {
          continue
        }
        set worst ""
        set worst_clock ""
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || $clock == "unclocked"} {
            continue
          }
          if {$direction == "input"} {
            # A path of another tag that no check constrains keeps an infinite
            # slack, and the port of a constant no required time at all.
            set value [$path required]
            if {abs([$path slack]) > 1e-3 || $value == 0.0} {
              continue
            }
            set tighter [expr {$side == "max" ? $value < $worst : $value > $worst}]
          } else {
            set value [$path arrival]
            set tighter [expr {$side == "max" ? $value > $worst : $value < $worst}]
          }
          if {$worst == "" || $tighter} {
            set worst $value
            set worst_clock $clock
          }
        }
        $paths finish
        if {$worst != ""} {
          set period [get_property [get_clocks $worst_clock] period]
          puts $table [format "%s\t%s\t%s\t%s\t%s\t%g\t%.2f" $name $direction $figure $edge $worst_clock \
            $period [sta::time_sta_ui $worst]]
        }
      }
    }
  }
  close $table
}

proc port_order {a b} {
  return [string compare -nocase [get_full_name $a] [get_full_name $b]]
}
