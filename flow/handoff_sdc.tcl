foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_ODB)
set ::clock_tree_built 1
read_spef $::env(SDC_SPEF)

# PORT DELAYS OF THE BLOCK'S CONSTRAINTS
# Every port delay is recorded as it is set, with its reference register, so that it can be written out as a number.
set ::port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::${command}_recorded
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::port_delays [list COMMAND $args]
    ::COMMAND_recorded {*}$args
  }]
}

# The constraints are run one command at a time, to know which text set which delays. The extraction is read first,
# so that the reference registers are chosen on it, as in sign-off.
set file [open $::env(SDC_SOURCE)]
set commands {}
set text ""
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  append text $line "\n"
  if {![info complete $text]} {
    continue
  }
  set first [llength $::port_delays]
  uplevel #0 $text
  lappend commands [list $text [lrange $::port_delays $first end]]
  set text ""
}
close $file
if {$text ne ""} {
  error "$::env(SDC_SOURCE) ends inside a command"
}

# REFERENCE ARRIVALS
# {clock {register early late}} of this corner, from the rising edge at each clock's reference register
set_propagated_clock [all_clocks]
proc option_value {arguments key} {
  set at [lsearch -exact $arguments $key]
  expr {$at < 0 ? "" : [lindex $arguments $at+1]}
}
set arrivals {}
foreach delay $::port_delays {
  set arguments [lindex $delay 1]
  set pin [option_value $arguments -reference_pin]
  if {$pin eq ""} {
    continue
  }
  set clock [get_name [lindex [get_clocks [option_value $arguments -clock]] 0]]
  set name [get_full_name $pin]
  if {[dict exists $arrivals $clock]} {
    if {[lindex [dict get $arrivals $clock] 0] ne $name} {
      error "$clock has two reference registers, [lindex [dict get $arrivals $clock] 0] and $name"
    }
    continue
  }
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival of $clock at $name: $report"
  }
  dict set arrivals $clock [list $name $early $late]
}

# The fast corner only records its arrivals; the slow corner writes the constraints with both.
if {$::env(SDC_CORNER) eq "fast"} {
  set out [open $::env(SDC_LATENCY) w]
  puts $out $arrivals
  close $out
  exit 0
}
set file [open $::env(SDC_LATENCY)]
set arrivals [dict create slow $arrivals fast [read -nonewline $file]]
close $file

# PORTS BY NAME
# A bus is named by its base and [*] when the list holds each of its bits.
proc port_names {ports} {
  set names {}
  set buses {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base bits} $buses {
    if {[llength [lsort -unique $bits]] == [llength [get_ports "$base\[*\]"]]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$bits
    }
  }
  return "\[get_ports {[join [lsort -dictionary $names] " "]}\]"
}

# A -max delay is rounded up and a -min delay down, so that the rounding never eases a check.
proc rounded {value side} {
  set step [expr {$value * 1000.0}]
  expr {($side eq "max" ? ceil($step - 1e-6) : floor($step + 1e-6)) / 1000.0}
}

# A delay against a reference register counts from that register's clock arrival, late for the launch of an input
# and early for the capture of an output on a setup check, and the other way round on a hold check. Written against the
# clock port, it takes the arrival of the corner where the check binds: the slow one for -max, the fast one for -min.
proc port_delay_text {command arguments arrivals} {
  set flags {}
  set sides {}
  set clock ""
  set referenced 0
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [get_name [lindex [get_clocks [lindex $arguments [incr index]]] 0]] }
      -reference_pin { set referenced 1; incr index }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {[llength $positional] != 2} {
    error "$command $arguments: cannot find the delay and the ports"
  }
  lassign $positional delay ports
  if {$sides eq {}} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set value $delay
    if {$referenced} {
      set corner [expr {$side eq "max" ? "slow" : "fast"}]
      lassign [dict get $arrivals $corner $clock] name early late
      if {$command eq "set_input_delay"} {
        set value [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$value - ($side eq "max" ? $early : $late)}]
      }
    }
    set words [list $command]
    if {$clock ne ""} {
      lappend words -clock $clock
    }
    lappend words {*}$flags -$side [format %.3f [rounded $value $side]] [port_names $ports]
    lappend lines [join $words " "]
  }
  return [join $lines "\n"]
}

# STAND-ALONE TEXT
proc latency_note {arrivals} {
  set lines {
    "# The block's constraints count each budget from the clock arrival at a reference register near the mean of its"
    "# clock's tree. These delays count from the clock edge at the clock ports instead, with the clocks propagated"
    "# through the block's own trees. An input delay is its budget plus the register's late arrival (-max) or early"
    "# arrival (-min), and an output delay its budget less the early (-max) or late (-min) arrival, taken from the"
    "# routed layout at the slow corner for -max and at the fast corner for -min:"
  }
  foreach clock [dict keys [dict get $arrivals slow]] {
    lassign [dict get $arrivals slow $clock] slow_name slow_early slow_late
    lassign [dict get $arrivals fast $clock] fast_name fast_early fast_late
    lappend lines [format "#   %-5s %.3f to %.3f ns slow, %.3f to %.3f ns fast" $clock $slow_early $slow_late \
      $fast_early $fast_late]
    if {$slow_name eq $fast_name} {
      lappend lines "#         at $slow_name"
    } else {
      lappend lines "#         at $slow_name (slow) and $fast_name (fast)"
    }
  }
  lappend lines "set_propagated_clock \[all_clocks\]"
  return [join $lines "\n"]
}

set blocks {}
set noted 0
foreach command $commands {
  lassign $command text delays
  set body [string trim $text]
  if {[llength $delays]} {
    if {!$noted} {
      lappend blocks [latency_note $arrivals]
      set noted 1
    }
    lappend blocks [join [lmap delay $delays { port_delay_text {*}$delay $arrivals }] "\n"]
  } elseif {[regexp {^source\s} $body]} {
    if {!$noted} {
      lappend blocks [latency_note $arrivals]
      set noted 1
    }
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $body]} {
    continue
  } else {
    lappend blocks [string trimright $text "\n"]
  }
}

# Variables that only fed the port delays are left out.
set changed 1
while {$changed} {
  set changed 0
  set all [join $blocks "\n"]
  for {set index 0} {$index < [llength $blocks]} {incr index} {
    if {[regexp {^\s*set\s+(\w+)\s} [lindex $blocks $index] -> name]
        && ![regexp "\\\$(\\{$name\\}|$name\\M)" $all]} {
      set blocks [lreplace $blocks $index $index]
      set changed 1
      break
    }
  }
}

set text [regsub -all {\n{3,}} [join $blocks "\n"] "\n\n"]
set out [open $::env(SDC_OUT) w]
puts $out [string trim $text "\n"]
close $out
puts "wrote $::env(SDC_OUT): [llength $::port_delays] port delays as numbers"
