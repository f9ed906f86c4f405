foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set out [open $::env(REPORT_FILE) a]
set name "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
puts $out [format "%-12s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns" $name [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORT_FILE).$::env(REPORT_MODE).$::env(REPORT_CORNER).rpt
report_checks -path_delay min -group_path_count 3 -format end >> $::env(REPORT_FILE).$::env(REPORT_MODE).$::env(REPORT_CORNER).rpt
report_checks -path_delay max -fields {slew capacitance} >> $::env(REPORT_FILE).$::env(REPORT_MODE).$::env(REPORT_CORNER).rpt
