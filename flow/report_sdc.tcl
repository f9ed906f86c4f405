foreach library $::env(SESSION_LIBS) {
  read_liberty $library
}
read_db $::env(SESSION_ODB)
set ::clock_tree_built 1

# PORTS OF FALSE PATHS
# A port that a false path names may rightly have no setup or no hold check left.
set ::false_ports {}
rename ::set_false_path ::set_false_path_recorded
proc ::set_false_path {args} {
  set checks [expr {"-hold" in $args ? "hold" : ("-setup" in $args ? "setup" : "setup hold")}]
  foreach key {-from -to -through} {
    set at [lsearch -exact $args $key]
    if {$at < 0} {
      continue
    }
    foreach object [lindex $args $at+1] {
      if {![catch {get_full_name $object} name] && [llength [get_ports -quiet $name]]} {
        foreach check $checks {
          dict set ::false_ports $name $check 1
        }
      }
    }
  }
  ::set_false_path_recorded {*}$args
}

# The extraction is read before the constraints, so that the block's own constraints choose their reference registers
# on it, as the hand-off script did.
read_spef $::env(SESSION_SPEF)
read_sdc $::env(SESSION_SDC)

# CONSTRAINTS AS READ
write_sdc -no_timestamp -digits 6 $::env(SESSION_OUT).sdc

# REFERENCE ARRIVALS
set file [open $::env(SESSION_OUT).sdc]
set written [read $file]
close $file
set references {}
foreach line [split $written "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references "$clock $pin" [list $clock $pin]
  }
}

set out [open $::env(SESSION_OUT).tsv w]
foreach reference [dict values $references] {
  lassign $reference clock name
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $name]]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    puts $out [join [list arrival $clock $name $early $late] "\t"]
  } else {
    puts $out [join [list arrival $clock $name - -] "\t"]
  }
}

# Clocks are timed propagated, as sign-off times the block, and the extraction is read once more, because the output
# loads of the constraints are timed only from then on.
set_propagated_clock [all_clocks]
read_spef $::env(SESSION_SPEF)

# WORST SETUP AND HOLD SLACK BY PORT
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} {
    continue
  }

  # ports without a path
  set untimed "-"
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    set untimed "constant $value"
  } elseif {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    set untimed "unconnected"
  }

  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach path [find_timing_paths $key $port -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set reason $untimed
    if {$reason eq "-" && [dict exists $::false_ports $name $check]} {
      set reason "false path"
    }
    set slack [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
    puts $out [join [list slack $name [expr {$direction eq "input" ? "in" : "out"}] $check $slack $reason] "\t"]
  }
}
puts $out "end"
close $out
