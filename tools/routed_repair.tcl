define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%-7s %-4s setup %7.3f ns  hold %7.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# BEFORE
extract_parasitics -for_timing -exact
report_slack before
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# REPAIR ON EXTRACTED WIRES
# The fillers come out so that hold buffers find sites, and go back once the wires are final.
remove_fillers
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -extract_args {-exact} \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
set route_markers [finish_route]
check_antennas

# AFTER
extract_parasitics -for_timing -exact
report_slack after
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end

write_db $::env(ECO_OUT)
if {$wiring_faults || $route_markers} {
  puts "ERROR: $wiring_faults wiring faults and $route_markers route markers remain"
  exit 1
}
