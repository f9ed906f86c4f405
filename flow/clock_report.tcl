set corner $::env(CLOCK_CORNER)
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] sram_reads.tcl]
set out [open $::env(CLOCK_REPORT) a]
set failures 0

# LIMITS
# The tree builder is bounded at 0.3 ns of skew, and the Liberty fanout limit of 8 holds for clock nets too.
set max_spread 0.300
set max_gate_offset 0.100
set max_fanout 8

proc fail {message} {
  global out failures
  puts $out "FAIL $message"
  puts "FAIL $message"
  incr failures
}

proc latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Whether a clock pin is reached through a clock gate.
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match *slgcp* [[$driver getMaster] getName]]} {
        return 1
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return 0
}

# REGISTERS
puts $out "corner $corner"
puts $out [format "%-6s %-12s %6s %8s %8s %8s %8s" clock group count min mean max spread]
foreach clock {clk hclk} {
  set groups [dict create all {} gated {} free {}]
  set means {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_property [get_cells -of_objects $pin] full_name]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set value [latency $pin]
    dict lappend groups all $value
    dict lappend groups [expr {[behind_gate $inst] ? "gated" : "free"}] $value
  }
  dict for {group values} $groups {
    if {![llength $values]} {
      continue
    }
    lassign [summary $values] count low mean high
    puts $out [format "%-6s %-12s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group $count $low $mean $high \
      [expr {$high - $low}]]
    dict set means $group $mean
    if {$group eq "all" && $high - $low > $max_spread} {
      fail [format "%s registers spread over %.3f ns" $clock [expr {$high - $low}]]
    }
  }
  if {[dict exists $means gated] && [dict exists $means free]} {
    set offset [expr {abs([dict get $means gated] - [dict get $means free])}]
    if {$offset > $max_gate_offset} {
      fail [format "%s gated and free branches differ by %.3f ns on average" $clock $offset]
    }
  }
}

# CLOCK NET FANOUT
# Nets are followed from each clock port through buffers, inverters and clock gates to the registers.
foreach clock {clk hclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$sinks > $max_fanout} {
      fail "clock net [$net getName] drives $sinks pins"
    }
  }
  puts $out "$clock tree nets [dict size $seen]"
}

# SRAMS
puts $out [format "%-40s %8s %8s %8s %8s" macro clock first_reg last_reg lead]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [latency $name/A_CLK]
  set values {}
  foreach register [sram_read_registers $inst] {
    lappend values [latency $register/CLK]
  }
  if {![llength $values]} {
    fail "$name has no read registers"
    continue
  }
  lassign [summary $values] count low mean high
  puts $out [format "%-40s %8.3f %8.3f %8.3f %8.3f" $name $clock_pin $low $high [expr {$low - $clock_pin}]]
  if {$clock_pin > $low} {
    fail [format "%s is clocked %.3f ns after its first read register" $name [expr {$clock_pin - $low}]]
  }
}
puts $out ""
close $out
if {$failures} {
  exit 1
}
