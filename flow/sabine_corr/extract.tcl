# PARASITICS FOR THE ECO
# Extracted from the routed DEF as sign-off extracts it, with the kit's RC rules of the corner
# and its cut resistances in ohms.
foreach lef $::env(TOP_EXTRACT_LEFS) { read_lef $lef }
read_def $::env(TOP_EXTRACT_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_EXTRACT_RULES)
write_spef $::env(TOP_EXTRACT_SPEF)
