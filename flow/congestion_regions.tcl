read_db $::env(ROUTE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HOG_ROOT)/flow/fastroute.tcl

# FIRST ROUTE
# Stopped before the rip-up rounds, as in flow/first_route.tcl, so that the report and the gcell usage keep the
# overflow that the first pass left.
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(ROUTE_REPORT) -verbose
write_global_route_segments $::env(ROUTE_SEGMENTS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ROUTE_TABLE) w]
puts $out [join [list units $dbu] \t]

# CELLS AND PORTS
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $out [join [list port [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
}

# DRIVERS AND LOADS
# as pin:instance, and a block port as :port
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]:[[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver :[$bterm getName]
    } else {
      lappend loads :[$bterm getName]
    }
  }
  puts $out [join [list net [$net getName] $type $driver [join $loads " "]] \t]
}

# GCELL OVERFLOW BY LAYER
# The report adds up the layers of a direction, so each layer's part comes from the usage that the router leaves in
# the database's gcell grid.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $bottom || $level > $top} {
    continue
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set usage [$grid getUsage $layer $i $j]
      set capacity [$grid getCapacity $layer $i $j]
      if {$usage > $capacity} {
        puts $out [join [list over [$layer getName] [$layer getDirection] \
          [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
          [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}] \
          $usage $capacity] \t]
      }
    }
  }
}
close $out
