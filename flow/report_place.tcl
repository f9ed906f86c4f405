set out $::env(REPORT_DIR)
file mkdir $out

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end > $out/worst_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $out/worst_hold_$corner.rpt
}
report_wns -max > $out/wns_setup.rpt
report_tns -max > $out/tns_setup.rpt
report_wns -min > $out/wns_hold.rpt
report_tns -min > $out/tns_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $out/setup_ends_slow.rpt
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $out/setup_paths_${clock}_slow.rpt
}
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold_paths_fast.rpt
report_logic_depth_histogram > $out/logic_depth.rpt

# CONGESTION
source $::env(HOG_ROOT)/flow/fastroute.tcl
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
