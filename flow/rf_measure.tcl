foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
read_db $::env(MEASURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
if {$::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set out [open $::env(MEASURE_OUT) w]

# the database escapes the brackets of bus names
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dll|dlh|sdl|slgcp|lgcp)} [$master getName]]}
}

proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc centre {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Routed length where the net has wires, else the half perimeter of its pins' cells.
proc net_length {net dbu} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    return [list [expr {[$wire getLength] / double($dbu)}] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst] $dbu] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}]
      lappend ys [expr {[$box yMin] / double($dbu)}]
    }
  }
  if {[llength $xs] < 2} {
    return [list 0.0 hpwl]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}] hpwl
}

proc net_load {net corner} {
  set sta_net [get_nets -quiet [plain [$net getName]]]
  if {$sta_net eq ""} {
    return 0.0
  }
  expr {[$sta_net capacitance $corner max] * 1e15}
}

# pins of a net as "x,y" pairs, driver first, for the picture
proc net_points {net dbu} {
  set points {}
  set first [driver $net]
  if {$first ne ""} {
    lappend points [join [centre [$first getInst] $dbu] ,]
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $first} {
      lappend points [join [centre [$iterm getInst] $dbu] ,]
    }
  }
  join $points " "
}

# READ PORTS
set ports {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^u_operand_rf/g_read\[(\d+)\]\.data\[\d+\]} $name -> port]} {
    dict lappend ports $port $inst
  }
}
if {[dict size $ports] == 0} {
  puts "FAIL no read port registers of u_operand_rf found"
  exit 1
}

foreach port [lsort -integer [dict keys $ports]] {
  set address_pattern "u_operand_rf/g_read\\\[$port\\\]\\.(slot|entry)_select\\\["

  # fan-in cone of the data register, back to registers
  set cone [dict create]
  set sources [dict create]
  set queue {}
  foreach inst [dict get $ports $port] {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      puts "FAIL port $port: [$inst getName] has no D net"
      exit 1
    }
    lappend queue [$d getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set iterm [driver $net]
    if {$iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set sources [$inst getName] $inst
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }

  # select trees: repeaters fed by the port's address registers
  set select [dict create]
  set queue {}
  dict for {name inst} $sources {
    if {[regexp $address_pattern [plain $name]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set select_nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $select_nets $net] >= 0} {
      continue
    }
    lappend select_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $cone [$inst getName]] && [repeater $inst]} {
        dict set select [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }

  foreach net $select_nets {
    lassign [net_length $net $dbu] length method
    set drive [driver $net]
    puts $out [join [list net $port select [$net getName] [format %.2f $length] $method \
      [format %.2f [net_load $net $corner]] [[$drive getInst] getName] [[[$drive getInst] getMaster] getName] \
      [net_points $net $dbu]] \t]
  }
  foreach name [dict keys $cone] {
    if {[dict exists $select $name]} {
      continue
    }
    set inst [dict get $cone $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lassign [net_length $net $dbu] length method
        puts $out [join [list net $port mux [$net getName] [format %.2f $length] $method \
          [format %.2f [net_load $net $corner]] $name [[$inst getMaster] getName] [net_points $net $dbu]] \t]
      }
    }
  }

  # data register to the column's operand register, through repeaters
  foreach inst [dict get $ports $port] {
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lassign [net_length $net $dbu] length method
      set drive [driver $net]
      puts $out [join [list net $port operand [$net getName] [format %.2f $length] $method \
        [format %.2f [net_load $net $corner]] [[$drive getInst] getName] [[[$drive getInst] getMaster] getName] \
        [net_points $net $dbu]] \t]
      foreach load [$net getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && ![sequential $next] && [repeater $next]} {
          foreach output [$next getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }

  # the port's data and address registers drive nets too
  foreach inst [concat [dict get $ports $port] [dict values $sources]] {
    set name [plain [$inst getName]]
    if {![regexp $address_pattern $name] && ![string match "u_operand_rf/g_read\\\[$port\\\].data*" $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        puts $out [join [list register $port $name [[$inst getMaster] getName] [$net getName] \
          [format %.2f [net_load $net $corner]]] \t]
      }
    }
  }

  # worst setup path of the port at this corner
  set pins [lmap inst [dict get $ports $port] {get_pins [plain [$inst getName]]/D}]
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path ne ""} {
    puts $out [join [list slack $port [format %.3f [get_property $path slack]]] \t]
  }
}

# CELLS
# every placed instance with its centre, for the count of added cells and the picture
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [centre $inst $dbu] x y
  set box [$inst getBBox]
  set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu) / $dbu}]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  puts $out [join [list cell [$inst getName] [$master getName] [format %.2f $x] [format %.2f $y] \
    [format %.2f $area] [$master getType] [join $nets " "]] \t]
}

# REGIONS
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [join [list region [$region getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
  }
}
close $out
