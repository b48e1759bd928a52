# VIEWS FOR THE TOP
# One corner a session, because with several loaded the fast view takes the slow corner's clock
# to output. The SDC is read without drivers, which would otherwise be counted into every arc.
set corner $::env(QUAD_VIEW_CORNER)
read_liberty $::env(QUAD_VIEW_LIBERTY)
read_db $::env(QUAD_VIEW_DB)
set ::quad_views 1
set ::clock_tree_built 1
read_sdc $::env(QUAD_VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The corner's SPEF from extract.tcl, the same extraction that sign-off times.
read_spef $::env(QUAD_VIEW_SPEF)

# VIEWS
write_timing_model -library_name corr_quad_$corner $::env(QUAD_VIEW_DIR)/corr_quad_$corner.lib
if {$::env(QUAD_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(QUAD_VIEW_DIR)/corr_quad.lef
}
