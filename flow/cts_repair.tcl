# Port budgets count from the mean clock arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(HOG_SDC)
source [file join [file dirname [info script]] read_port_aim.tcl]
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAM read path sets the clock period, so no SRAM may be clocked after its read registers. The tree builder
# balances the macros with the registers, and an SRAM that comes out late, or less than 0.1 ns ahead, is moved up one
# level, onto the input of its leaf buffer, if that net stays within the fanout limit of 8. The margin covers the
# routed wires, which put bank 5 of the R07 floorplan 0.051 ns behind its registers after it had been ahead here.
set sram_lead 0.1
source [file join [file dirname [info script]] sram_reads.tcl]
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set registers [sram_read_registers $inst]
  if {![llength $registers]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}[lmap register $registers {
    get_property [get_pins $register/CLK] arrival_max_rise
  }]]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  if {$arrival <= $earliest - $sram_lead} {
    continue
  }

  set clock_pin [$inst findITerm A_CLK]
  set leaf_net [$clock_pin getNet]
  set leaf NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
    puts "SRAM $name is clocked [format %.3f [expr {$earliest - $arrival}]] ns ahead of its read registers"
    continue
  }
  set upper_net [[$leaf findITerm A] getNet]
  if {[llength [$upper_net getITerms]] > 8} {
    puts "SRAM $name is clocked [format %.3f [expr {$earliest - $arrival}]] ns ahead of its read registers, and\
      [$upper_net getName] has no room"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper_net
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts "SRAM $name moved onto [$upper_net getName]: it was clocked [format %.3f [expr {$earliest - $arrival}]] ns\
    ahead of its read registers"
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
