# PARASITICS FOR THE VIEWS
# Extracted from the final DEF as sign-off extracts it, with the kit's RC rules of the corner
# and its cut resistances in ohms.
read_lef $::env(QUAD_TECH_LEF)
read_lef $::env(QUAD_CELL_LEF)
read_def $::env(QUAD_VIEW_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(QUAD_VIEW_RULES)
write_spef $::env(QUAD_VIEW_SPEF)
