set failures {}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# QUERIES THAT FIND NOTHING
# The timer only warns of a query that finds nothing, so each query is wrapped to collect them.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list ORIGINAL ::${command}_unchecked COMMAND $command] {
    set found [ORIGINAL {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> count]} {
  set listed [join [lrange [split [string trim $setup_report] "\n"] 1 10] "\n"]
  lappend failures "$count unconstrained endpoints, among them:\n$listed"
}

# MACROS
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed in place ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]; its pins must face a band"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend failures "macro $name overlaps a hard placement blockage"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$first xMax] > [$second xMin]
        && [$first yMin] < [$second yMax] && [$first yMax] > [$second yMin]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  lappend failures "[expr {$loose - 10}] more supply pins are not on a supply net"
}

# Cells are on the rails only once they are legal, so a global placement is checked as a floorplan.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set grid_stage [expr {$legal ? {} : {-floorplanning}}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_stage} message]} {
      lappend failures "supply net [$net getName] fails its grid check: $message"
    }
  }
}

# LEGAL PLACEMENT
if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement is not legal: $message"
  }
}

# RESULT
foreach failure $failures {
  puts "FAIL $failure"
}
puts "[llength $macros] macros, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
