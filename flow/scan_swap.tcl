# SCAN TWINS
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# SWAP
# Each twin takes the name of the flop it replaces, so that constraints and the equivalence check still find it.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
  }

  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  # Until the chains are stitched, SCD takes the flop's own Q, so the function holds at scan_en = 0 and the enable
  # already carries its final load.
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $connections Q]

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan flops: $swapped"

# Exceptions on the pins of the replaced flops went with them. The flow clears SDC_FILE before this step.
read_sdc $::env(HOG_SDC)
