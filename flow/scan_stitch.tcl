set block [ord::get_db_block]
set db [ord::get_db]
set band_height [expr {40 * [$block getDbUnitsPerMicron]}]

# CLOCK OF A FLOP
# Clock gates, buffers and inverters are walked back to the clock port.
proc scan_clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# U-shaped order: up through the left half in bands, then down through the right half, so that both ends of a
# chain lie at the south edge beside the scan pins.
proc scan_order {flops band_height} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands [dict create]
    foreach flop $side {
      dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set east 1
    foreach key $band_keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {!$east} {
        set band [lreverse $band]
      }
      lappend order {*}$band
      set east [expr {!$east}]
    }
  }
  return $order
}

proc scan_place_near {inst anchor} {
  lassign [scan_center $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS
set flops {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  lassign [scan_center $inst] x y
  lappend flops [list $inst $x $y $clock]
  dict incr counts $clock
}
puts "scan flops by clock: $counts"

# SYNCHRONIZER FIRST STAGES
# A first stage may feed its second stage alone, so it is stitched directly ahead of it, wherever that lands, and
# never ahead of a lockup latch, another flop or the chain's end. Its second stage is the other flop of its
# synchronizer, found by name, because buffers can stand between the two.
set first_stages [dict create]
set kept {}
foreach flop $flops {
  if {![string match *stage1* [[lindex $flop 0] getName]]} {
    lappend kept $flop
  }
}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {![string match *stage1* $name]} {
    continue
  }
  set prefix [string range $name 0 [expr {[string last stage1 $name] - 1}]]
  set seconds [lsearch -all -inline -glob [lmap other $kept {[lindex $other 0] getName}] "$prefix*"]
  if {[llength $seconds] != 1} {
    error "synchronizer first stage $name has [llength $seconds] other flops in its synchronizer"
  }
  dict lappend first_stages [lindex $seconds 0] $flop
}
set flops $kept

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in ports"
}

# STRIPES
# Equal counts in stripes from west to east balance the chains. The hclk flops of a stripe sit between two lockup
# latches beside the nearest clk flop of the chain, so that both ends of every chain are clocked by clk and the
# scan ports stay in that domain.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
set scan_enable_net [[$block findBTerm scan_en] getNet]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set main {}
  set tail {}
  foreach flop $stripe {
    if {[lindex $flop 3] eq "clk"} {
      lappend main $flop
    } else {
      lappend tail $flop
    }
  }
  set order [scan_order $main $band_height]
  if {[llength $tail]} {
    set tail [scan_order $tail $band_height]
    lassign [lrange [lindex $tail 0] 1 2] x y
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $order]} {incr index} {
      set distance [expr {abs([lindex $order $index 1] - $x) + abs([lindex $order $index 2] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set nearest [expr {min($nearest, [llength $order] - 2)}]
    set order [concat [lrange $order 0 $nearest] $tail [lrange $order [expr {$nearest + 1}] end]]
  }

  set stitched {}
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if {[dict exists $first_stages $name]} {
      lappend stitched {*}[dict get $first_stages $name]
      dict unset first_stages $name
    }
    lappend stitched $flop
  }
  set order $stitched

  # scan input buffer
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous
  scan_place_near $in_buffer [lindex $order 0 0]

  # links
  set previous_clock [lindex $order 0 3]
  set launch NULL
  set latches 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set clock [lindex $flop 3]
    if {$clock ne $previous_clock} {
      # The latch is open while the launching clock is low, so the next flop sees the shifted bit only half a
      # cycle after the launch edge.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_${chain}_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_q_${chain}_$latches"]
      [$latch findITerm Q] connect $previous
      scan_place_near $latch $inst
      scan_place_near $tie $inst
      incr latches
      set previous_clock $clock
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set launch $inst
  }

  # scan output gate in place of the tie cell
  # The chain's end reaches scan_out only while scan_en is high, so the port stays at 0 in functional mode as the
  # interface document and the RTL have it.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set out_gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $scan_enable_net
  [$out_gate findITerm X] connect $gated_net
  scan_place_near $out_gate [lindex $order end 0]

  # The port gets a buffer of its own, as every switching port does.
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm X] connect $out_net
  scan_place_near $out_buffer [lindex $order end 0]

  set head [[lindex $order 0 0] getName]
  set end [[lindex $order end 0] getName]
  puts "scan chain $chain: [llength $order] flops, $latches lockup latches, from $head to $end"
}

if {[dict size $first_stages]} {
  error "synchronizer first stages left out of every chain: [dict keys $first_stages]"
}

global_connect

# PORT BUFFERS
# The scan ports' buffers are kept from removal, because the repair after the clock tree took the one of a chain
# whose first flop sat beside it, and left the port driving logic directly. Set once every link is made, since a
# kept cell takes no new connection.
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
