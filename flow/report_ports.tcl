foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1

# CONSTRAINED DELAYS AND HOLD EXCEPTIONS
# The delay that the constraints give each port, before any reference register, is its budget as constrained. Ports
# that a false path names may rightly have no hold check left.
set ::budgets {}
set ::false_ports {}
foreach command {set_input_delay set_output_delay set_false_path} {
  rename ::$command ::${command}_recorded
  proc ::$command {args} [string map [list COMMAND $command] {
    record_constraint COMMAND $args
    ::COMMAND_recorded {*}$args
  }]
}

proc port_name {object} {
  if {[catch {get_full_name $object} name] || ![llength [get_ports -quiet $name]]} {
    return ""
  }
  return $name
}

proc record_constraint {command arguments} {
  if {$command eq "set_false_path"} {
    set sides [expr {"-hold" in $arguments ? "hold" : ("-setup" in $arguments ? "setup" : "setup hold")}]
    foreach key {-from -to -through} {
      set at [lsearch -exact $arguments $key]
      if {$at < 0} {
        continue
      }
      foreach object [lindex $arguments $at+1] {
        set name [port_name $object]
        if {$name ne ""} {
          foreach side $sides {
            dict set ::false_ports $name $side 1
          }
        }
      }
    }
    return
  }
  if {"-min" in $arguments} {
    return
  }
  set delay [lindex $arguments end-1]
  foreach object [lindex $arguments end] {
    set name [port_name $object]
    if {$name ne ""} {
      dict set ::budgets $name $delay
    }
  }
}

# The extraction is read before the constraints, so that the reference registers of the port budgets are chosen on
# it as in sign-off, and once more after them, because the output loads that they set are timed only from then on.
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# CLOCK PORTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# WORST SLACK BY PORT
proc worst_slack {port side} {
  set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $key $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $::env(REPORT_FILE) a]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }

  # ports that need no path
  set reason ""
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {[dict exists $clock_ports $name]} {
    set reason "clock [dict get $clock_ports $name]"
  } elseif {$value in {0 1}} {
    set reason "constant $value"
  } elseif {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    set reason "unconnected"
  }

  set fields [list $::env(REPORT_MODE) $::env(REPORT_CORNER) $name [expr {$direction eq "input" ? "in" : "out"}]]
  lappend fields [expr {[dict exists $::budgets $name] ? [dict get $::budgets $name] : "-"}]
  foreach side {max min} check {setup hold} {
    set slack [worst_slack $port $side]
    if {$slack ne ""} {
      lappend fields [format %.3f $slack]
    } elseif {$reason ne ""} {
      lappend fields $reason
    } elseif {[dict exists $::false_ports $name $check]} {
      lappend fields "false path"
    } else {
      lappend fields "none"
    }
  }
  puts $out [join $fields "\t"]
}
close $out
