# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# met4 runs north to south and met5 east to west across the whole die, over the partitions
# and SRAMs too, since neither uses met5. The pad ring feeds the grid from the west, south and
# east, so met5 reaches the west and east die edges, and met4 is fed at its south ends.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# MACRO GRIDS
# Partitions and SRAMs bring their supply on met4, which the met5 straps pick up where they cross.
define_pdn_grid -name partitions -macro -cells $::env(QUAD_MASTER) -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {met4 met5}

define_pdn_grid -name banks -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid banks -layers {met4 met5}
