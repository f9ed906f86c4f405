foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# READ PORT REGISTERS
# Each port's read ends in its data register; its worst setup and hold slack there is the port's one-cycle read.
set ports {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[regexp {^u_operand_rf/g_read\[(\d+)\]\.data\[\d+\]} $name -> port]} {
    dict lappend ports $port [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
}
if {[dict size $ports] == 0} {
  puts "FAIL no read port registers of u_operand_rf found"
  exit 1
}

# setup that each port must keep, by the targets of the grade (0 where none is given)
set setup_target 0
if {[info exists ::env(REPORT_SETUP_TARGET)] && $::env(REPORT_SETUP_TARGET) ne ""} {
  set setup_target $::env(REPORT_SETUP_TARGET)
}
set out [open $::env(REPORT_FILE) a]
set failures 0
foreach port [lsort -integer [dict keys $ports]] {
  set pins [dict get $ports $port]
  set setup_paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  set hold_paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]
  if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
    puts $out "FAIL $::env(REPORT_CORNER) port $port: no timed path into its data register"
    incr failures
    continue
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  set hold [get_property [lindex $hold_paths 0] slack]
  set line [format "%-5s port %d  %2d bits  setup %7.3f ns (at least %.2f)  hold %7.3f ns" $::env(REPORT_CORNER) $port \
    [llength $pins] $setup $setup_target $hold]
  if {$setup < $setup_target || $hold < 0} {
    set line "FAIL $line"
    incr failures
  }
  puts $out $line
}
close $out
exit [expr {$failures > 0}]
