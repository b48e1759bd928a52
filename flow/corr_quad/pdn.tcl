# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1 and straps on met4, which are also the partition's supply pins. The top's met5
# straps cross the partition and drop onto these. A pair every 40.8 um keeps the straps under
# 8% of met4, the partition's only north-south layer above met2.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.8 -offset 10.2
add_pdn_connect -grid core -layers {met1 met4}
