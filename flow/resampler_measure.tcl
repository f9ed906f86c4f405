foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
read_db $::env(ROUTE_ODB)
read_sdc [file rootname $::env(ROUTE_ODB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HOG_ROOT)/flow/fastroute.tcl
pin_access

# FIRST ROUTE
# With the libraries, constraints and pin access of the flow's own global route, the first pass gives the same
# overflow. Stopped before the rip-up rounds, the report keeps the edges that the first pass left over.
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(ROUTE_REPORT) -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend signal_nets [$net getName]
  }
}
report_wire_length -net $signal_nets -global_route -file $::env(MEASURE_WIRE)

# CELLS AND PINS
set out [open $::env(MEASURE_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sequential [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dll|dlh|sdl|slgcp|lgcp)} [$master getName]]}]
  puts $out [join [list cell [$inst getName] [$master getName] [format %.2f $x] [format %.2f $y] $sequential] \t]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend pins "$direction:[[$iterm getMTerm] getName]:[[$iterm getInst] getName]"
  }
  puts $out [join [concat [list net [$net getName]] $pins] \t]
}
close $out
