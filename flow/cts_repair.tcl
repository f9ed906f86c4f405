# Port budgets count from the mean clock arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(HOG_SDC)
source [file join [file dirname [info script]] read_port_aim.tcl]
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAM read path sets the clock period: at 135 MHz the macro's clock to output at the slow corner leaves about
# 0.1 ns with the SRAM balanced a little ahead of its read registers. Each SRAM is therefore clocked at least
# sram_lead ahead of the earliest of its read registers. The tree builder balances the macros with the registers, and
# the SRAM's clock pin is then moved up the tree, one buffer at a time, until it leads by sram_lead or the net above
# has no room under the fanout limit of 8. Each level gives 0.08 to 0.15 ns at the slow corner. The routed wires
# took up to 0.1 ns of a lead in earlier layouts, which the margin over the 0.1 ns of R09 covers.
set sram_lead 0.3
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
  set clock_pin [$inst findITerm A_CLK]
  set levels 0
  while {1} {
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    if {$arrival <= $earliest - $sram_lead} {
      break
    }
    set leaf_net [$clock_pin getNet]
    set leaf NULL
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
      break
    }
    set upper_net [[$leaf findITerm A] getNet]
    if {[llength [$upper_net getITerms]] > 8} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    estimate_parasitics -placement
    incr levels
  }
  puts [format "SRAM %s moved up %d levels: clocked %.3f ns ahead of its read registers" $name $levels \
    [expr {$earliest - $arrival}]]
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
