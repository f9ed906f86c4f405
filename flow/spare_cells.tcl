set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::dbu $dbu

# CLUSTER KIT
# One kit holds the cells of a small late change: a two-bit register with load enables, its decode and a few terms
# into existing logic. The clusters of the registers and of detect, where control changes land, get two kits.
set kit {
  sg13g2_inv_1 2
  sg13g2_buf_2 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21o_1 2
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 2
  sg13g2_sdfrbpq_1 2
  sg13g2_antennanp 2
}
set double_kits {regs detect}
set tie_fanout 8

# Every register must have a cluster within this Manhattan distance once placed. The plan keeps 20 um of it for
# legalization, which the check on the routed layout allows.
set reach [expr {round(230 * $dbu)}]

# UNITS
set ::units {
  regs u_regs
  ahb u_ahb_slave
  detect u_detect
  sequencer u_sequencer
  normalizer u_normalizer
  resampler u_resampler
  input u_input
  rf u_operand_rf
  weights u_weight_mem
  feature u_feature_plane
}

proc spare_unit {name} {
  set top [lindex [split $name /] 0]
  if {[regexp {^g_column\\?\[(\d+)\\?\]} $top -> column]} {
    return column$column
  }
  foreach {unit prefix} $::units {
    if {$top eq $prefix} {
      return $unit
    }
  }
  return other
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTERS AND CELLS BY UNIT
set registers {}
set cells_by_unit [dict create]
foreach inst [$block getInsts] {
  set unit [spare_unit [$inst getName]]
  lassign [spare_center $inst] x y
  if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    lappend registers [list $unit $x $y]
  }
  dict lappend cells_by_unit $unit [list $x $y]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# DATA-FLOW CLUSTERS
# Each control and datapath unit gets one at the median of its cells, where its logic and so a late change lies.
# The feature plane's units spread over the whole die, so its clusters stand at the pin edges of the bank pairs,
# and the weight memory's beside its SRAM.
set clusters {}
set placed {}
foreach unit {regs ahb detect sequencer normalizer resampler input rf column0 column1 column2 column3} {
  if {![dict exists $cells_by_unit $unit]} {
    error "no cells in unit $unit"
  }
  set points [dict get $cells_by_unit $unit]
  lappend clusters [list $unit [median [lmap point $points {lindex $point 0}]] \
    [median [lmap point $points {lindex $point 1}]]]
}

set halo [expr {45 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# PIN FRONTS
# The band in front of a macro's pins carries its read data to the registers and their repeaters, so no cluster
# stands there. Pins lie on the bottom edge of an unflipped macro and on the top edge of a flipped one.
set front_depth [expr {110 * $dbu}]
set ::fronts {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    lappend ::fronts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $front_depth}] 1]
  } else {
    lappend ::fronts [list [$box xMin] [expr {[$box yMin] - $front_depth}] [$box xMax] [$box yMin] -1]
  }
}

proc spare_clear_of_fronts {x y} {
  foreach front $::fronts {
    lassign $front x_min y_min x_max y_max side
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set y [expr {$side > 0 ? $y_max : $y_min}]
    }
  }
  return $y
}

foreach cluster $clusters {
  lassign $cluster name x y
  lappend placed [list $name $x [spare_clear_of_fronts $x $y]]
}
set clusters $placed

# The weight memory's cluster stands beside its SRAM, off the pin front.
set rows_by_y [dict create]
foreach macro $macros {
  set box [$macro getBBox]
  if {[string match *u_weight_mem* [$macro getName]]} {
    lappend clusters [list weights [expr {[$box xMax] + $halo}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    continue
  }
  dict lappend rows_by_y [$box yMin] $macro
}
set pair 0
foreach y [lsort -integer [dict keys $rows_by_y]] {
  set row [dict get $rows_by_y $y]
  if {[llength $row] != 2} {
    error "bank row at $y holds [llength $row] macros"
  }
  set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row] 0]
  set east [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row] 1]
  set box [$west getBBox]
  if {[$west getOrient] eq "MX"} {
    set pin_y [expr {[$box yMax] + $halo}]
  } else {
    set pin_y [expr {[$box yMin] - $halo}]
  }
  set x [expr {([$box xMax] + [[$east getBBox] xMin]) / 2}]
  lappend clusters [list bank$pair $x $pin_y]
  incr pair
}

# REACH
# A cluster is added at the register farthest from every cluster until all lie within reach.
set distances {}
foreach register $registers {
  set best -1
  foreach cluster $clusters {
    set distance [expr {abs([lindex $register 1] - [lindex $cluster 1]) + abs([lindex $register 2] - [lindex $cluster 2])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  lappend distances $best
}
set added [dict create]
while {1} {
  set worst -1
  set far 0
  for {set index 0} {$index < [llength $distances]} {incr index} {
    if {[lindex $distances $index] > $worst} {
      set worst [lindex $distances $index]
      set far $index
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $registers $far] unit x y
  set y [spare_clear_of_fronts $x $y]
  dict incr added $unit
  lappend clusters [list "${unit}_[dict get $added $unit]" $x $y]
  for {set index 0} {$index < [llength $distances]} {incr index} {
    set register [lindex $registers $index]
    set distance [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
    if {$distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
  }
}

# PLACEABLE ROWS
# A cluster's cells go into the row segments nearest its point, away from macros and their halos. Legalization
# then moves the cells already there.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax]]
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::used [dict create]

proc spare_slot {x y width} {
  set best {}
  set best_cost -1
  foreach row $::rows {
    lassign $row x_min row_y x_max
    set free_min $x_min
    set free_max $x_max
    if {$free_max - $free_min < $width} {
      continue
    }
    set left [expr {max($free_min, min($x - $width / 2, $free_max - $width))}]
    set left [expr {$x_min + (($left - $x_min) / $::site_width) * $::site_width}]
    set blocked 0
    foreach span [expr {[dict exists $::used $row_y] ? [dict get $::used $row_y] : {}}] {
      lassign $span used_min used_max
      if {$left < $used_max && $left + $width > $used_min} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best [list $left $row_y]
    }
  }
  if {![llength $best]} {
    error "no row room for a spare group at [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  dict lappend ::used [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
  return $best
}

# NETS OF THE SPARE FLOPS
# Spare flops take the ungated clock and the compute reset of the configuration register, so that a change taps
# neither the clock tree nor the reset tree, and the scan stitch puts them into the chains.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set reset_net NULL
foreach inst [$block getInsts] {
  if {[string match u_regs/enable_q* [$inst getName]]} {
    set reset_net [[$inst findITerm RESET_B] getNet]
  }
}
if {$reset_net eq "NULL"} {
  error "no compute reset found at u_regs/enable_q"
}

# INSERTION
set tie_master [$db findMaster sg13g2_tielo]
set counts [dict create]
set area 0
foreach cluster $clusters {
  lassign $cluster name x y
  set copies [expr {[lsearch -exact $double_kits $name] >= 0 ? 2 : 1}]
  set cells {}
  set index 0
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach {master_name count} $kit {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master "spare_${name}_$index"]
        incr index
        lappend cells $inst
        dict incr counts $master_name
      }
    }
  }

  # inputs tied low, eight to a tie cell
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        switch -- $pin {
          CLK { $iterm connect $clock_net; continue }
          RESET_B { $iterm connect $reset_net; continue }
          SCE { $iterm connect $scan_enable_net; continue }
          SCD { continue }
        }
      }
      lappend inputs $iterm
    }
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      set q_net [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $q_net
      [$inst findITerm SCD] connect $q_net
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie$ties"]
    set tie_net [odb::dbNet_create $block "spare_${name}_low$ties"]
    [$tie findITerm L_LO] connect $tie_net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $tie_net
    }
    lappend cells $tie
    incr ties
  }

  # three rows of cells around the point
  set widths 0
  foreach inst $cells {
    incr widths [[$inst getMaster] getWidth]
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
  set row_width [expr {($widths / 3 / $::site_width + 8) * $::site_width}]
  set group {}
  set group_width 0
  set groups {}
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$group_width + $width > $row_width && [llength $group]} {
      lappend groups $group
      set group {}
      set group_width 0
    }
    lappend group $inst
    incr group_width $width
  }
  lappend groups $group
  foreach group $groups {
    set width 0
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_slot $x $y $width] left row_y
    foreach inst $group {
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }

  foreach inst $cells {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare cluster %-14s at %7.1f %7.1f um: %d cells" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [llength $cells]]
}
global_connect
puts [format "spare cells: %d clusters, %.0f um2, %s" [llength $clusters] $area $counts]
