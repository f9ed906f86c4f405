read_db $::env(BREAK_FROM)
set block [ord::get_db_block]

# MACROS
# The first SRAM is laid over the second, off the manufacturing grid and turned so that its pins face away.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros moved target
lassign [$target getLocation] x y
$moved setPlacementStatus PLACED
$moved setOrient R180
$moved setLocation [expr {$x + 3}] [expr {$y + 3}]
$moved setPlacementStatus FIRM

# SUPPLIES
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    $pin disconnect
    break
  }
}

write_db $::env(BREAK_TO)
