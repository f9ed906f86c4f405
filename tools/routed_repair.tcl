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
source [file join [file dirname [info script]] .. flow read_port_aim.tcl]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules(slow) $::env(ECO_SLOW_RULES)
set rules(fast) $::env(ECO_FAST_RULES)
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Sign-off reads each corner on its own capacitance, so each corner's extraction goes to the timer as a file of its own.
proc time_corners {stage} {
  global rules
  foreach corner {slow fast} {
    extract_parasitics -exact -ext_model_file $rules($corner)
    write_spef $::env(ECO_OUT).$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT).$corner.spef
  }
  foreach corner {slow fast} {
    puts [format "%-7s %-4s setup %7.3f ns  hold %7.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# BEFORE
time_corners before
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# REPAIR ON EXTRACTED WIRES
# The repair extracts once for both corners, so it runs twice: on the slow corner's capacitance for setup and slew,
# then on the fast corner's for hold. The fillers come out so that buffers find sites, and go back once the wires
# are final.
remove_fillers
set_extraction_rules_file $rules(slow)
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -extract_args [list -exact -ext_model_file $rules(slow)] -route_args $route_args
set_extraction_rules_file $rules(fast)
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -extract_args [list -exact -ext_model_file $rules(fast)] -route_args $route_args

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
set route_markers [finish_route]
check_antennas

# AFTER
time_corners after
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

write_db $::env(ECO_OUT)
if {$wiring_faults || $route_markers} {
  puts "ERROR: $wiring_faults wiring faults and $route_markers route markers remain"
  exit 1
}
