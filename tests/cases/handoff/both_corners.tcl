define_corners slow fast
foreach library $::env(VIEW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(VIEW_SLOW_SPEF)
read_spef -corner fast $::env(VIEW_FAST_SPEF)
write_timing_model -corner fast -library_name hog_fast -cell_name hog $::env(VIEW_LIB)
