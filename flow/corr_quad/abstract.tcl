# PLACED VIEWS
# One session for each corner, because with several corners loaded the fast view takes the slow
# corner's clock to output delay and hides hold misses at the top.
set corner $::env(QUAD_VIEW_CORNER)
read_liberty $::env(QUAD_VIEW_LIBERTY)
read_db $::env(QUAD_VIEW_DB)
set ::quad_views 1
read_sdc $::env(QUAD_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name corr_quad_$corner $::env(QUAD_VIEW_DIR)/corr_quad_$corner.lib
if {$::env(QUAD_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(QUAD_VIEW_DIR)/corr_quad.lef
}
