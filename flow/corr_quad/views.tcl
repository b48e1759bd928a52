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
# Each corner takes the kit's own RC rules, maximum at the slow corner and minimum at the fast.
extract_parasitics -ext_model_file $::env(QUAD_VIEW_RULES)
write_spef $::env(QUAD_VIEW_DIR)/corr_quad_$corner.spef
read_spef $::env(QUAD_VIEW_DIR)/corr_quad_$corner.spef

# VIEWS
write_timing_model -library_name corr_quad_$corner $::env(QUAD_VIEW_DIR)/corr_quad_$corner.lib
if {$::env(QUAD_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(QUAD_VIEW_DIR)/corr_quad.lef
}
