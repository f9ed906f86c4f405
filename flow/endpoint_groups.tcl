# GROUPS_ODB, GROUPS_SDC, GROUPS_LIBS, GROUPS_SPEF (empty for placement estimates), GROUPS_CORNER, GROUPS_OUT,
# GROUPS_PROPAGATED (1 once the clock tree is built), GROUPS_EXTRA (more groups, in the form of the list below)
foreach library $::env(GROUPS_LIBS) {
  read_liberty $library
}
read_db $::env(GROUPS_ODB)
set propagated [expr {$::env(GROUPS_PROPAGATED) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(GROUPS_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$::env(GROUPS_SPEF) ne ""} {
  read_spef $::env(GROUPS_SPEF)
  set wires extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
}

# ENDPOINT GROUPS
# Each group is a name, the registers that start its paths (empty for any) and the registers that end them. A group
# that matches no register stops the report, so that a renamed register cannot drop out of the table.
set groups {
  {normalizer_product {} {u_normalizer/product*}}
  {normalizer_write_index {} {u_normalizer/write_index*}}
  {normalizer_block_sum {} {u_normalizer/block_sum*}}
  {normalizer_rsqrt {} {u_normalizer/u_rsqrt/*}}
  {normalizer_lanes {} {u_normalizer/g_lane*}}
  {weight_fetched {} {u_weight_mem/fetched*}}
  {weight_current {} {u_weight_mem/current*}}
  {bank0_read {} {u_feature_plane/g_scale\[0\].rdata_q\[0\]*}}
  {bank1_read {} {u_feature_plane/g_scale\[0\].rdata_q\[1\]*}}
  {bank2_read {} {u_feature_plane/g_scale\[1\].rdata_q\[0\]*}}
  {bank3_read {} {u_feature_plane/g_scale\[1\].rdata_q\[1\]*}}
  {bank4_read {} {u_feature_plane/g_scale\[2\].rdata_q\[0\]*}}
  {bank5_read {} {u_feature_plane/g_scale\[2\].rdata_q\[1\]*}}
  {column_accumulators {} {g_column*/accumulator*}}
  {column_from_bias0 {u_regs/cfg_bias0*} {g_column*}}
  {rf_read_port0 {} {u_operand_rf/g_read\[0\].data*}}
  {rf_read_port1 {} {u_operand_rf/g_read\[1\].data*}}
  {rf_read_port2 {} {u_operand_rf/g_read\[2\].data*}}
  {rf_read_port3 {} {u_operand_rf/g_read\[3\].data*}}
  {detect_records {} {u_detect/*}}
  {detect_hit {u_detect/scan_column* u_detect/scan_template* g_column*/result* u_regs/cfg_thresh* u_regs/template_off_q*}
    {u_detect/out_* u_detect/det_valid*}}
  {resampler {} {u_resampler/*}}
  {sequencer {} {u_sequencer/*}}
  {all_registers {} {*}}
}
if {[info exists ::env(GROUPS_EXTRA)]} {
  lappend groups {*}$::env(GROUPS_EXTRA)
}

proc group_pins {patterns pin_names} {
  set cells [get_cells -quiet $patterns]
  set pins {}
  foreach cell $cells {
    foreach name $pin_names {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set out [open $::env(GROUPS_OUT) a]
foreach group $groups {
  lassign $group name from to
  set ends [group_pins $to {D}]
  if {![llength $ends]} {
    error "group $name: no register matches $to"
  }
  set arguments [list -to $ends -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {$from ne ""} {
    set starts [group_pins $from {CLK}]
    if {![llength $starts]} {
      error "group $name: no register matches $from"
    }
    lappend arguments -from $starts
  }
  # one path for each path group, so the worst is picked here
  set path {}
  foreach candidate [find_timing_paths {*}$arguments] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    puts $out [format "%s\t%s\t%s\t-\t-\tno path" $::env(GROUPS_CORNER) $wires $name]
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%s" $::env(GROUPS_CORNER) $wires $name [get_property $path slack] $start $end]
}
