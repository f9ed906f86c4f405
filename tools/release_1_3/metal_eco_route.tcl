define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(HOG_ROOT)/flow/read_port_aim.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules(slow) $::env(ECO_SLOW_RULES)
set rules(fast) $::env(ECO_FAST_RULES)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# EDIT
# The change reconnects spare cells only. Every net whose pins changed loses its wires and is routed again.
global_route -start_incremental
source $::env(HOG_ROOT)/flow/metal_eco.tcl
set wire_before 0
foreach net $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_before [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE
# Antennas are cured by metal bridges, which add no cell, and the router may move neighbouring wires but no cell.
detailed_route -bridge_antennas -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set wiring_faults [check_wiring]
set route_markers [finish_route]
set antenna_faults [check_antennas]
if {![string is integer -strict $antenna_faults]} {
  error "antenna check gave no count"
}

# FIGURES
set wire_after 0
foreach net $::eco_touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "ERROR: net [$net getName] has no wire"
    incr wiring_faults
    continue
  }
  incr wire_after [$wire getLength]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "rerouted nets: %d, their wire %.1f um before and %.1f um after (%+.1f um)" \
  [llength $::eco_touched] [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}] \
  [expr {($wire_after - $wire_before) / double($dbu)}]]
puts "cells: $cells_before before, [llength [$block getInsts]] after"

# TIMING OF THE CHANGED PATHS
foreach corner {slow fast} {
  extract_parasitics -exact -ext_model_file $rules($corner)
  write_spef $::env(ECO_OUT).$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_OUT).$corner.spef
}
foreach corner {slow fast} {
  puts [format "%-4s setup %7.3f ns  hold %7.3f ns" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
foreach net $::eco_touched {
  if {[string match spare_*_low* [$net getName]]} {
    continue
  }
  set driver [eco_driver $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  puts [format "changed path through %-40s setup %7s ns (slow)  hold %7s ns (fast)" [$net getName] {*}$slacks]
}

write_db $::env(ECO_OUT)
if {$wiring_faults || $route_markers || $antenna_faults} {
  puts "ERROR: $wiring_faults wiring faults, $route_markers route markers and $antenna_faults antenna faults remain"
  exit 1
}
if {[llength [$block getInsts]] != $cells_before} {
  puts "ERROR: the change added or removed cells"
  exit 1
}
