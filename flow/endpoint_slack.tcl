foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# WORST ENDPOINTS
# One path per endpoint, so that each line is the endpoint's own worst slack.
set side [expr {$::env(REPORT_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(REPORT_FILE) w]
foreach path [find_timing_paths -path_delay $side -group_path_count $::env(REPORT_COUNT) -endpoint_path_count 1 \
                -sort_by_slack] {
  puts $out [format "%s\t%s\t%.6f" $::env(REPORT_CHECK) [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $out
