# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M6 carries the supply pins that the top joins from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros have their supply rails on M4. The core M5 stripes run over them,
# so the macro grid only adds the M4 to M5 vias.
set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
