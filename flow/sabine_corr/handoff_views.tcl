# TIMING VIEW AND ABSTRACT OF THE BLOCK
# One corner and one mode a session, because with several corners loaded the fast view takes the
# slow corner's clock to output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The SDC's input drivers would be counted into every arc of the view, so they are skipped
# while it is read; the SoC's own drivers take their place.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

read_spef $::env(HANDOFF_SPEF)
set view $::env(HANDOFF_VIEW)
write_timing_model -library_name $view $::env(HANDOFF_DIR)/$view.lib

if {$::env(HANDOFF_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/sabine_corr.lef
}
