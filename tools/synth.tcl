# Words: output folder, platform folder, SDC, RTL files in compile order
set out_dir [lindex $argv 0]
set platform_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come first and the SRAM view last.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef

# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_thread_count 4

# HIERARCHY AND REGISTERS
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# DESIGN
read_rtl -top hog {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# A clock gate whose enable is constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out_dir/stages
report_results

# REPORTS
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set logic_cells 0
set buffers 0
set ties 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_tie* $master]} {
    incr ties
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } else {
    incr logic_cells
  }
}
puts "logic cells $logic_cells (without $buffers buffers and $ties ties)"
set counts [open $out_dir/counts.txt w]
puts $counts "logic_cells $logic_cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
close $counts

write_netlist $out_dir/hog.v
file copy -force $sdc_file $out_dir/hog.sdc
