# Registers that an SRAM's outputs reach through buffers alone.
proc sram_read_registers {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm CLK] ne "NULL"} {
        dict set found [$load getName] 1
      } elseif {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return [dict keys $found]
}
