# The operand register file's read multiplexers need more wire than their area suggests, and at the plan's density
# its centre overflowed global routing by about 200 tracks. Its cells get two sites of room on each side in global
# placement.
set_placement_padding -instances [get_cells u_operand_rf/*] -left 2 -right 2
