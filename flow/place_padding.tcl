# The operand register file's read multiplexers need more wire than their area suggests. Within the file's region
# the placer packs them in its middle, where global routing overflowed, while the storage flops spread over the
# whole region. The multiplexer cells get two sites of room on each side, so that they spread with the flops.
set multiplexer_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_operand_rf/* $name] && ![regexp {dfr|dll|lgcp} [[$inst getMaster] getName]]} {
    lappend multiplexer_cells [string map {[ \\[ ] \\]} $name]
  }
}
puts "padding [llength $multiplexer_cells] register file cells outside its flops and clock gates"
set_placement_padding -instances [get_cells $multiplexer_cells] -left 2 -right 2
