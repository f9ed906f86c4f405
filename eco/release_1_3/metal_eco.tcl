set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::eco_block $block
set ::eco_touched {}
set ::eco_used {}

# LOOKUP
proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [$::eco_block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_register {pattern} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The unused spare of a kind nearest a point: its output is open (a flop's Q feeds only its scan link), and it is
# taken once.
proc eco_spare {master_name x y} {
  set best {}
  set best_distance -1
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_.*_\d+$} $name] || [[$inst getMaster] getName] ne $master_name || $name in $::eco_used} {
      continue
    }
    lassign [eco_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $master_name left"
  }
  lappend ::eco_used [$best getName]
  $best setDoNotTouch 0
  puts [format "take %s (%s), %.1f um from the point" [$best getName] $master_name \
    [expr {$best_distance / double([$::eco_block getDbUnitsPerMicron])}]]
  return $best
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

# Moves one input pin from its tie net to a new net.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  eco_touch $net
  puts "connect [$inst getName]/$pin to [$net getName]"
}

# A signal is tapped on the net of its buffer tree that is nearest the new load, has room under the fanout limit
# and at least tap_slack of setup slack, so that the new wire lands on no critical net. The tree is followed
# through buffers and inverters. The result is the net and whether it carries the inverse.
proc eco_tap {net inst {allow_inverted 0}} {
  lassign [eco_center $inst] x y
  set candidates [list [list $net 0]]
  set best {}
  set best_distance -1
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [lindex $candidates $index] candidate inverted
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      if {[string match spare_* [$load getName]]} {
        continue
      }
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend candidates [list [[$load findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend candidates [list [[$load findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    if {$loads >= $::eco_fanout || ($inverted && !$allow_inverted)} {
      continue
    }
    set driver [eco_driver $candidate]
    set path [lindex [find_timing_paths -through [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
      -path_delay max] 0]
    if {$path ne "" && [get_property $path slack] < $::eco_tap_slack} {
      continue
    }
    lassign [eco_center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $candidate $inverted]
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    error "no net of [$net getName]'s tree has room for another load and $::eco_tap_slack ns of slack"
  }
  puts [format "tap %s%s for %s, %.1f um away" [expr {[lindex $best 1] ? "the inverse of " : ""}] \
    [[lindex $best 0] getName] [$inst getName] [expr {$best_distance / double([$::eco_block getDbUnitsPerMicron])}]]
  return $best
}

# A new cell goes at the root of a net, ahead of its loads and buffer tree. The old driver moves to a new net.
proc eco_insert_root {net inst input output} {
  set driver [eco_driver $net]
  $net setDoNotTouch 0
  set base [odb::dbNet_create $::eco_block "eco_[string map {/ _ \\ {} [ _ ] {}} [$net getName]]_base"]
  $driver disconnect
  $driver connect $base
  eco_touch $net
  eco_connect $inst $input $base
  set iterm [$inst findITerm $output]
  $iterm connect $net
  $net setDoNotTouch 1
  puts "insert [$inst getName] at the root of [$net getName], old driver [[$driver getInst] getName]"
}

set ::eco_fanout 8
set ::eco_tap_slack 1.0

# TAPS
set write_ctrl [eco_net u_regs/write_ctrl]
set select_ctrl [eco_net u_regs/select_ctrl]
set hit [eco_net u_detect/hit]
set scan_template [[[eco_register u_detect/scan_template*] findITerm Q] getNet]
set read_data(1) [eco_net {u_regs/read_data[1]}]
set read_data(2) [eco_net {u_regs/read_data[2]}]
set hold_wdata(1) [[[eco_register {u_ahb_slave/hold_wdata_q\[1\]*}] findITerm Q] getNet]
set hold_wdata(2) [[[eco_register {u_ahb_slave/hold_wdata_q\[2\]*}] findITerm Q] getNet]

# TEMPLATE_OFF REGISTER
# CTRL bits 2:1 load from the held write data under the existing CTRL write decode, as ENABLE does, so the crossing
# keeps its qualified form. The spare flops already sit on the ungated clock and the compute reset. Each cell is the
# spare of its kind nearest the logic that it joins.
lassign [eco_center [eco_register u_regs/enable_q*]] x y
foreach bit {1 2} {
  set flop [eco_spare sg13g2_sdfrbpq_1 $x $y]
  set load [eco_spare sg13g2_mux2_1 {*}[eco_center $flop]]
  set q($bit) [[$flop findITerm Q] getNet]
  set next [odb::dbNet_create $block "eco_template_off_next_$bit"]
  lassign [eco_tap $write_ctrl $load 1] select inverted
  eco_connect $load S $select
  eco_connect $load [expr {$inverted ? "A1" : "A0"}] $q($bit)
  eco_connect $load [expr {$inverted ? "A0" : "A1"}] [lindex [eco_tap $hold_wdata($bit) $load] 0]
  [$load findITerm X] connect $next
  eco_connect $flop D $next
}

# READ BACK
foreach bit {1 2} {
  set term [eco_spare sg13g2_a21o_1 {*}[eco_center [[eco_driver $read_data($bit)] getInst]]]
  eco_connect $term A1 [lindex [eco_tap $select_ctrl $term] 0]
  eco_connect $term A2 $q($bit)
  eco_insert_root $read_data($bit) $term B1 X
}

# RECORD DISABLE
# The bit of the template being scanned is selected and inverted away from the compare, and an AND-OR whose OR
# input stays on its tie cell passes hit only while that bit is 0. The AND-OR stands at hit's root, ahead of the
# record load enables, and is the spare nearest the root's old driver.
set hit_driver [[eco_driver $hit] getInst]
set gate [eco_spare sg13g2_a21o_1 {*}[eco_center $hit_driver]]
set select [eco_spare sg13g2_mux2_1 {*}[eco_center $gate]]
set invert [eco_spare sg13g2_inv_1 {*}[eco_center $gate]]
set selected [odb::dbNet_create $block eco_template_off_selected]
set enabled [odb::dbNet_create $block eco_template_on]
lassign [eco_tap $scan_template $select 1] template inverted
eco_connect $select S $template
eco_connect $select A0 $q([expr {$inverted ? 2 : 1}])
eco_connect $select A1 $q([expr {$inverted ? 1 : 2}])
[$select findITerm X] connect $selected
eco_connect $invert A $selected
[$invert findITerm Y] connect $enabled
eco_connect $gate A2 $enabled
eco_insert_root $hit $gate A1 X

# The used spares are held again, as the rest are.
foreach name $::eco_used {
  [$block findInst $name] setDoNotTouch [expr {![string match *sdfrbpq* [[[$block findInst $name] getMaster] getName]]}]
}

# TOUCHED NETS
set ::eco_changed_nets [lmap net $::eco_touched {$net getName}]
puts "spares used: [llength $::eco_used] ([join $::eco_used {, }])"
puts "nets touched: [llength $::eco_touched]"
