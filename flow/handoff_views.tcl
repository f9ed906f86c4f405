foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# PHYSICAL VIEWS
if {$::env(VIEW_PHYSICAL)} {
  # Metal1 to Metal5 carry cells and signals and TopMetal1 and TopMetal2 the grid, all across the die, so every layer
  # is blocked whole and only the pins are left open to the level above.
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hog.lef

  # physical-only cells
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      dict set physical_only [$master getName] 1
    }
  }
  puts "physical-only cells left out of the netlist: [lsort [dict keys $physical_only]]"
  write_verilog -remove_cells [dict keys $physical_only] $::env(VIEW_DIR)/hog.v
  write_def $::env(VIEW_DIR)/hog.def
}

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name hog_$::env(VIEW_CORNER) -cell_name hog $::env(VIEW_DIR)/hog_$::env(VIEW_CORNER).lib
